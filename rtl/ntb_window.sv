// Window stage: index select at A, window macros at W1 and W2, entry select and checks at W3.
module ntb_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic [5:0]   shift,
  // A stage
  input  logic         a_lookup,
  input  logic         a_window,
  input  logic [127:0] a_header,
  input  logic [31:0]  a_sideband,
  // register access to the table
  input  logic         win_req,
  input  logic         win_write,
  input  logic [9:0]   win_index,
  input  logic [127:0] win_wdata,
  output logic         win_done,
  output logic [127:0] win_rdata,
  output logic         window_pending,
  input  logic         window_grant,
  // scrub after a core reset
  input  logic         scrub,
  input  logic [7:0]   scrub_set,
  // W3 stage
  output logic [127:0] w3_header,
  output logic [31:0]  w3_sideband,
  output logic [2:0]   w3_error,
  output logic [7:0]   w3_target,
  output logic [81:0]  w3_key,
  // memory test
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  import ntb_pkg::*;

  // REGISTER ACCESS REQUEST
  logic       request_write;
  logic [9:0] request_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
    end
    else if (win_req) begin
      window_pending <= 1'b1;
      request_write <= win_write;
      request_index <= win_index;
    end
    else if (window_grant) begin
      window_pending <= 1'b0;
    end
  end

  // INDEX SELECT AT A
  // The window index is address bits S+9 to S. SHIFT changes only with no header in flight.
  logic [5:0] shift_local;
  logic [9:0] header_index;
  logic [9:0] index;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_local <= SHIFT_RESET;
    end
    else begin
      shift_local <= shift;
    end
  end

  assign header_index = 10'(a_header[63:0] >> shift_local);
  assign index = a_window ? request_index : header_index;

  // MACRO REQUESTS
  logic [3:0]   macro_ce;
  logic         macro_we;
  logic [7:0]   macro_address;
  logic [127:0] macro_wdata;

  // A memory is enabled, and so clocked, only for the scrub, or for a header accepted at A or a
  // register access there whose index selects it.
  logic access;

  assign access = a_lookup | a_window;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_ce[macro] = scrub | (access & (index[9:8] == 2'(macro)));
    end
  end

  assign macro_we = scrub | (a_window & request_write);
  assign macro_address = scrub ? scrub_set : index[7:0];
  assign macro_wdata = (scrub | ~a_window) ? '0 : win_wdata;

  logic [127:0] read_word [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    ntb_ram_256x128 u_table (
      .clk         (clk),
      .scan_en     (scan_en),
      .mbist_mode  (mbist_mode),
      .func_ce     (macro_ce[macro]),
      .func_we     (macro_we),
      .func_addr   (macro_address),
      .func_wdata  (macro_wdata),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[macro]),
      .rd_out      (read_word[macro])
    );
  end

  // W1 AND W2
  logic [127:0] w1_header;
  logic [31:0]  w1_sideband;
  logic [1:0]   w1_macro;
  logic [127:0] w2_header;
  logic [31:0]  w2_sideband;
  logic [1:0]   w2_macro;
  logic         w1_slot;
  logic         w2_slot;
  logic         w1_load;
  logic         w2_load;

  // Datapath registers, no reset.
  always_ff @(posedge clk) begin
    w1_header <= a_header;
    w1_sideband <= a_sideband;
    w1_macro <= index[9:8];
    w2_header <= w1_header;
    w2_sideband <= w1_sideband;
    w2_macro <= w1_macro;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_slot <= 1'b0;
      w1_load <= 1'b0;
      w2_slot <= 1'b0;
      w2_load <= 1'b0;
      win_done <= 1'b0;
    end
    else begin
      w1_slot <= a_window;
      w1_load <= a_window & ~request_write;
      w2_slot <= w1_slot;
      w2_load <= w1_load;
      win_done <= w2_slot;
    end
  end

  // ENTRY SELECT AND CHECKS AT W3
  logic [127:0] entry;
  logic         entry_valid;
  logic         read_enable;
  logic         write_enable;
  logic         header_write;
  logic [2:0]   error;

  assign entry = read_word[w2_macro];
  assign entry_valid = entry[0];
  assign read_enable = entry[1];
  assign write_enable = entry[2];
  assign header_write = w2_header[101];

  always_comb begin
    if (!entry_valid) begin
      error = ERROR_WINDOW_INVALID;
    end
    else if (header_write ? !write_enable : !read_enable) begin
      error = ERROR_WINDOW_PERMISSION;
    end
    else begin
      error = ERROR_NONE;
    end
  end

  logic [15:0] w3_requester;
  logic [19:0] w3_pasid;
  logic        w3_pasid_valid;
  logic [44:0] w3_page;

  // Datapath registers, no reset; the W3 token qualifies them.
  always_ff @(posedge clk) begin
    w3_header <= w2_header;
    w3_sideband <= w2_sideband;
    w3_error <= error;
    w3_target <= entry[10:3];
    w3_requester <= entry[26:11];
    w3_pasid <= entry[46:27];
    w3_pasid_valid <= entry[47];
    w3_page <= entry[92:48];
  end

  // HOLDING REGISTER
  logic load_clock;

  ntb_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (w2_load),
    .scan_en   (scan_en),
    .gated_clk (load_clock)
  );

  // Datapath register, no reset.
  always_ff @(posedge load_clock) begin
    win_rdata <= entry;
  end

  // KEY
  // The IOVA page is the entry's page ORed with address bits S-1 to 12 at page bits S-13 to 0.
  // Key layout: [81:66] requester ID, [65:46] PASID, [45] PASID valid, [44:0] IOVA page,
  // of which bits 7:0 are the set index and bits 81:8 the key tag.
  logic [44:0] low_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_mask <= '0;
    end
    else begin
      for (int position = 0; position < 45; position++) begin
        low_mask[position] <= 6'(position + 12) < shift_local;
      end
    end
  end

  assign w3_key = {w3_requester, w3_pasid, w3_pasid_valid, w3_page | (w3_header[56:12] & low_mask)};

endmodule
