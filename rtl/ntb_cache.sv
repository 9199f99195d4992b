// Eight-way translation cache: tag and data macros, per-way compare at C3 and way select at T.
module ntb_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mbist_mode,
  // access presented at W3, registered by the wrappers at C1, done by the macros at C2
  input  logic        read,
  input  logic [7:0]  read_set,
  input  logic        fill,
  input  logic [81:0] fill_key,
  input  logic [44:0] fill_result,
  input  logic [7:0]  fill_candidate,
  output logic [2:0]  fill_way,
  input  logic        clear,
  input  logic        clear_all,
  input  logic [7:0]  clear_all_set,
  // lookup key of the C1 stage
  input  logic [73:0] c1_key_tag,
  // C3 results and T select
  output logic [7:0]  c3_candidate,
  output logic        hit_any,
  output logic [44:0] hit_result,
  // memory test, ways 0 to 3 and ways 4 to 7
  input  logic        low_bist_ce,
  input  logic        low_bist_we,
  input  logic [7:0]  low_bist_addr,
  input  logic        low_bist_data,
  input  logic        low_bist_check,
  input  logic        low_bist_expect,
  input  logic        low_bist_clear,
  input  logic        high_bist_ce,
  input  logic        high_bist_we,
  input  logic [7:0]  high_bist_addr,
  input  logic        high_bist_data,
  input  logic        high_bist_check,
  input  logic        high_bist_expect,
  input  logic        high_bist_clear,
  output logic [7:0]  tag_bist_fail,
  output logic [7:0]  data_bist_fail
);

  logic [7:0] c3_hit;
  logic [7:0] c3_set;

  // FILL WAY
  // An invalid way that the missing lookup saw, else the way of a free-running counter.
  logic [2:0] counter;
  logic [7:0] candidate_first;
  logic       candidate_any;
  logic [2:0] candidate_way;
  logic [7:0] fill_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end
    else begin
      counter <= counter + 3'd1;
    end
  end

  ntb_first_one #(
    .WIDTH      (8),
    .INDEX_BITS (3)
  ) u_candidate_first (
    .request (fill_candidate),
    .grant   (candidate_first),
    .any     (candidate_any)
  );

  ntb_onehot_index #(
    .WIDTH      (8),
    .INDEX_BITS (3)
  ) u_candidate_index (
    .onehot (candidate_first),
    .index  (candidate_way)
  );

  assign fill_way = candidate_any ? candidate_way : counter;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      fill_select[way] = fill & (fill_way == 3'(way));
    end
  end

  // MACRO REQUESTS
  logic [7:0]  address;
  logic [7:0]  tag_ce;
  logic [7:0]  data_ce;
  logic        tag_we;
  logic        data_we;
  logic [63:0] tag_wdata;
  logic [63:0] data_wdata;

  always_comb begin
    if (clear) begin
      address = c3_set;
    end
    else if (clear_all) begin
      address = clear_all_set;
    end
    else if (fill) begin
      address = fill_key[7:0];
    end
    else begin
      address = read_set;
    end
  end

  // An invalidation clear writes the ways that hit in its read three slots earlier, which is
  // at C3 when the clear is at W3.
  assign tag_ce = {8{read | clear_all}} | ({8{clear}} & c3_hit) | fill_select;
  assign data_ce = {8{read}} | fill_select;
  assign tag_we = clear | clear_all | fill;
  assign data_we = fill;
  assign tag_wdata = fill ? {fill_key[70:8], 1'b1} : '0;
  assign data_wdata = {8'd0, fill_result, fill_key[81:71]};

  // SET PIPELINE
  logic [7:0] c1_set;
  logic [7:0] c2_set;

  // Datapath registers, no reset.
  always_ff @(posedge clk) begin
    c1_set <= address;
    c2_set <= c1_set;
    c3_set <= c2_set;
  end

  // COMPARE KEYS
  // One copy of the C2 key tag at the foot of each column pair.
  logic [73:0] pair_key [4];

  // Datapath registers, no reset.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_key[pair] <= c1_key_tag;
    end
  end

  // WAYS
  logic [63:0] tag_word [8];
  logic [63:0] data_word [8];
  logic [7:0]  c3_valid;
  logic [44:0] c3_result [8];

  for (genvar way = 0; way < 8; way++) begin : g_way
    localparam bit HIGH = way >= 4;

    ntb_ram_256x64 u_tag (
      .clk         (clk),
      .scan_en     (scan_en),
      .mbist_mode  (mbist_mode),
      .func_ce     (tag_ce[way]),
      .func_we     (tag_we),
      .func_addr   (address),
      .func_wdata  (tag_wdata),
      .bist_ce     (HIGH ? high_bist_ce : low_bist_ce),
      .bist_we     (HIGH ? high_bist_we : low_bist_we),
      .bist_addr   (HIGH ? high_bist_addr : low_bist_addr),
      .bist_data   (HIGH ? high_bist_data : low_bist_data),
      .bist_check  (HIGH ? high_bist_check : low_bist_check),
      .bist_expect (HIGH ? high_bist_expect : low_bist_expect),
      .bist_clear  (HIGH ? high_bist_clear : low_bist_clear),
      .bist_fail   (tag_bist_fail[way]),
      .rd_out      (tag_word[way])
    );

    ntb_ram_256x64 u_data (
      .clk         (clk),
      .scan_en     (scan_en),
      .mbist_mode  (mbist_mode),
      .func_ce     (data_ce[way]),
      .func_we     (data_we),
      .func_addr   (address),
      .func_wdata  (data_wdata),
      .bist_ce     (HIGH ? high_bist_ce : low_bist_ce),
      .bist_we     (HIGH ? high_bist_we : low_bist_we),
      .bist_addr   (HIGH ? high_bist_addr : low_bist_addr),
      .bist_data   (HIGH ? high_bist_data : low_bist_data),
      .bist_check  (HIGH ? high_bist_check : low_bist_check),
      .bist_expect (HIGH ? high_bist_expect : low_bist_expect),
      .bist_clear  (HIGH ? high_bist_clear : low_bist_clear),
      .bist_fail   (data_bist_fail[way]),
      .rd_out      (data_word[way])
    );

    ntb_way_compare u_compare (
      .clk       (clk),
      .tag_word  (tag_word[way]),
      .data_word (data_word[way]),
      .key_tag   (pair_key[way / 2]),
      .hit       (c3_hit[way]),
      .valid     (c3_valid[way]),
      .result    (c3_result[way])
    );
  end

  // WAY SELECT AT T
  always_comb begin
    hit_any = |c3_hit;
    hit_result = '0;
    for (int way = 0; way < 8; way++) begin
      hit_result = hit_result | ({45{c3_hit[way]}} & c3_result[way]);
    end
  end

  // CANDIDATES FOR AN ALLOCATION AT T
  // Fills at W3 in the two cycles after the lookup's own W3 wrote the set after it was read,
  // but their candidate updates reach the entries before the new entry exists, so their ways
  // are taken out here.
  logic       recent_valid [2];
  logic [7:0] recent_set [2];
  logic [2:0] recent_way [2];
  logic [7:0] recent_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end
    else begin
      recent_valid[0] <= fill;
      recent_valid[1] <= recent_valid[0];
    end
  end

  // Datapath registers, no reset.
  always_ff @(posedge clk) begin
    recent_set[0] <= fill_key[7:0];
    recent_set[1] <= recent_set[0];
    recent_way[0] <= fill_way;
    recent_way[1] <= recent_way[0];
  end

  always_comb begin
    recent_mask = '0;
    for (int age = 0; age < 2; age++) begin
      for (int way = 0; way < 8; way++) begin
        recent_mask[way] = recent_mask[way] | (recent_valid[age] & (recent_set[age] == c3_set) & (recent_way[age] == 3'(way)));
      end
    end
  end

  assign c3_candidate = ~c3_valid & ~recent_mask;

endmodule
