// Wrapper of one 256x128 single-port macro with its input registers, its clock gate and memory test
// compare.
module ntb_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail,
  output logic [127:0] rd_out
);

  logic         access;
  logic         write;
  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         mismatch;

  // INPUT REGISTERS
  // The enables load in every cycle and open the macro's clock gate for the next one. The address
  // loads only when the memory is accessed, and the write data only when it is written: fills,
  // clears and the scrub in function, writes of the memory test. Both hold by their enables, not
  // by clock gates of their own: 80 more gates in the flops' tree spread its arrivals (run r16).
  assign access = mbist_mode ? bist_ce : func_ce;
  assign write = mbist_mode ? bist_ce && bist_we : func_ce && func_we;

  always_ff @(posedge clk) begin
    if (mbist_mode) begin
      macro_ce <= bist_ce;
      macro_we <= bist_we;
    end else begin
      macro_ce <= func_ce;
      macro_we <= func_we;
    end
  end

  // Datapath registers, no reset; macro_ce and macro_we qualify them.
  always_ff @(posedge clk) begin
    if (access) begin
      macro_addr <= mbist_mode ? bist_addr : func_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      macro_wdata <= mbist_mode ? {128{bist_data}} : func_wdata;
    end
  end

  // MACRO CLOCK GATE
  // The macro is clocked only in a cycle that reads or writes it. Its Liberty view charges each
  // edge of the clock pin whatever ce_in is, 4 mW a macro at 1.5 GHz.
  ntb_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rd_out)
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    mismatch <= bist_check && (rd_out != {128{bist_expect}});
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
