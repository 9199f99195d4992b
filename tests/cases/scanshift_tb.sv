`timescale 1ns/1ps

module scanshift_tb;

  localparam int CHAINS = 16;
  localparam int REPORTED_FAILURES = 5;

  // DESCRIPTION
  // Everything that the shift assumes comes from the hand-off scan description: the values of
  // scan_mode and scan_en, and each chain's ports, length, flop order and inversions.
  string flop_name [CHAINS][$];
  bit load_inverted [CHAINS][$];
  bit unload_inverted [CHAINS][$];
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int flop_count = 0;
  logic scan_mode_value = 1'bx;
  logic scan_en_value = 1'bx;
  bit described = 1'b0;

  // NETLIST FLOPS
  // read_flops, written from the netlist beside this run, gives the bit that each scan flop holds
  // under its instance name. It reads the QN net, so the flops keep their plain cell models.
  `include "scanshift_flops.svh"

  logic held [string];

  task automatic read_description(string file_name);
    int channel;
    string line;
    string record;
    string text;
    string port_in;
    string port_out;
    int chain;
    int position;
    int value;
    int in_bit;
    int out_bit;
    int declared_chains = -1;
    int declared_flops = -1;
    bit seen [string];
    channel = $fopen(file_name, "r");
    if (channel == 0)
      $fatal(1, "scan description %s can't be read", file_name);
    for (int chain_index = 0; chain_index < CHAINS; chain_index++)
      length[chain_index] = -1;
    while ($fgets(line, channel) > 0) begin
      if ($sscanf(line, "%s", record) != 1)
        continue;
      case (record)
        "design": begin
          if ($sscanf(line, "design %s", text) != 1 || text != "lanyard_ntb")
            $fatal(1, "scan description is of another design: %s", line);
        end
        "chains": begin
          if ($sscanf(line, "chains %d", declared_chains) != 1 || declared_chains != CHAINS)
            $fatal(1, "scan description has %0d chains, the block %0d", declared_chains, CHAINS);
        end
        "flops": begin
          if ($sscanf(line, "flops %d", declared_flops) != 1)
            $fatal(1, "unreadable record: %s", line);
        end
        "clock": begin
          if ($sscanf(line, "clock %s", text) != 1 || text != "clk")
            $fatal(1, "scan description shifts on another clock: %s", line);
        end
        "scan_enable": begin
          if ($sscanf(line, "scan_enable %s %d", text, value) != 2 || text != "scan_en" || value > 1)
            $fatal(1, "unreadable record: %s", line);
          scan_en_value = value[0];
        end
        "scan_mode": begin
          if ($sscanf(line, "scan_mode %s %d", text, value) != 2 || text != "scan_mode" || value > 1)
            $fatal(1, "unreadable record: %s", line);
          scan_mode_value = value[0];
        end
        "chain": begin
          if ($sscanf(line, "chain %d %s %s %d %d", chain, port_in, port_out, position, value) != 5
              || chain < 0 || chain >= CHAINS || length[chain] >= 0)
            $fatal(1, "unreadable or repeated record: %s", line);
          if (port_in != $sformatf("scan_in[%0d]", chain) || port_out != $sformatf("scan_out[%0d]", chain))
            $fatal(1, "chain %0d runs between other ports: %s", chain, line);
          length[chain] = position;
          inverting[chain] = value[0];
          if (position > longest)
            longest = position;
        end
        "flop": begin
          if ($sscanf(line, "flop %d %d %s %d %d", chain, position, text, in_bit, out_bit) != 5
              || chain < 0 || chain >= CHAINS || in_bit > 1 || out_bit > 1)
            $fatal(1, "unreadable record: %s", line);
          if (position != flop_name[chain].size() + 1)
            $fatal(1, "chain %0d lists position %0d after %0d flops", chain, position, flop_name[chain].size());
          if (seen.exists(text))
            $fatal(1, "flop %s is listed twice", text);
          if (!held.exists(text))
            $fatal(1, "flop %s of chain %0d is no scan flop of the netlist", text, chain);
          seen[text] = 1'b1;
          flop_name[chain].push_back(text);
          load_inverted[chain].push_back(in_bit[0]);
          unload_inverted[chain].push_back(out_bit[0]);
          flop_count++;
        end
        default:
          $fatal(1, "unknown record: %s", line);
      endcase
    end
    $fclose(channel);

    // Every scan flop of the netlist is on exactly one chain, at one position.
    for (int chain_index = 0; chain_index < CHAINS; chain_index++)
      if (length[chain_index] != flop_name[chain_index].size())
        $fatal(1, "chain %0d has length %0d and %0d flops", chain_index, length[chain_index],
               flop_name[chain_index].size());
    if (flop_count != declared_flops || flop_count != held.size())
      $fatal(1, "scan description lists %0d flops and says %0d, the netlist has %0d", flop_count, declared_flops,
             held.size());
    if ($isunknown({scan_mode_value, scan_en_value}))
      $fatal(1, "scan description gives no value of scan_mode or scan_en");
    described = 1'b1;
  endtask

  // CLOCK
  // Shift runs at 100 MHz. The clock starts high, so the first bit is applied at a falling edge.
  logic clk = 1'b1;

  always #5.0 clk = ~clk;

  // INPUTS
  // Scan shift from power-up: no reset, every functional input at a defined value.
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  lanyard_ntb u_dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .reg_clk           (1'b0),
    .reg_rst_n         (1'b1),
    .host_rx_valid     (1'b0),
    .host_rx_ready     (),
    .host_rx_hdr       (128'b0),
    .host_rx_sb        (32'b0),
    .host_tx_valid     (),
    .host_tx_ready     (1'b1),
    .host_tx_hdr       (),
    .host_tx_sb        (),
    .host_ats_tx_valid (),
    .host_ats_tx_ready (1'b1),
    .host_ats_tx_msg   (),
    .host_ats_rx_valid (1'b0),
    .host_ats_rx_ready (),
    .host_ats_rx_msg   (128'b0),
    .fab_rx_valid      (1'b0),
    .fab_rx_ready      (),
    .fab_rx_hdr        (128'b0),
    .fab_rx_sb         (32'b0),
    .fab_tx_valid      (),
    .fab_tx_ready      (1'b1),
    .fab_tx_hdr        (),
    .fab_tx_sb         (),
    .fab_ats_tx_valid  (),
    .fab_ats_tx_ready  (1'b1),
    .fab_ats_tx_msg    (),
    .fab_ats_rx_valid  (1'b0),
    .fab_ats_rx_ready  (),
    .fab_ats_rx_msg    (128'b0),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (16'b0),
    .reg_wdata         (32'b0),
    .reg_ack           (),
    .reg_rdata         (),
    .reg_err           (),
    .scan_mode         (scan_mode_value),
    .scan_en           (scan_en_value),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_mode        (1'b0),
    .mbist_done        (),
    .mbist_fail        ()
  );

  // PATTERNS
  // Each window shifts the longest chain's length. Window w < B loads bit w of each flop's position
  // number into it, so that any two flops of a chain differ in some window, and window B loads 0
  // everywhere. The bit applied for position p takes the description's load inversion, and the
  // flops are then read by name against the loaded bits (order and load inversion). The next
  // window unloads them, and scan_out must give each flop's read bit with its unload inversion in
  // the description's order. scan_out is also compared with the bit applied one chain length
  // earlier and the chain's own inversion.
  int failures = 0;
  int load_checks [CHAINS];
  int load_errors [CHAINS];
  int unload_checks [CHAINS];
  int unload_errors [CHAINS];
  int stream_checks [CHAINS];
  int stream_errors [CHAINS];

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED_FAILURES)
      $error("%s", message);
  endfunction

  initial begin
    string file_name;
    int position_bits;
    int windows;
    int edges;
    logic read_bit [CHAINS][$];
    bit applied [CHAINS][$];

    if (!$value$plusargs("description=%s", file_name))
      $fatal(1, "no scan description given (+description=FILE)");
    #1;
    read_flops(held);
    read_description(file_name);
    position_bits = $clog2(longest + 1);
    windows = position_bits + 2;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_checks[chain] = 0;
      load_errors[chain] = 0;
      unload_checks[chain] = 0;
      unload_errors[chain] = 0;
      stream_checks[chain] = 0;
      stream_errors[chain] = 0;
    end

    for (int window = 0; window < windows; window++) begin
      for (int index = 0; index < longest; index++) begin
        @(negedge clk);

        // LOADED BITS
        if (index == 0 && window > 0) begin
          read_flops(held);
          for (int chain = 0; chain < CHAINS; chain++) begin
            read_bit[chain].delete();
            for (int position = 1; position <= length[chain]; position++) begin
              logic flop_bit;
              logic loaded;
              flop_bit = held[flop_name[chain][position - 1]];
              loaded = (window - 1 < position_bits) ? position[window - 1] : 1'b0;
              read_bit[chain].push_back(flop_bit);
              load_checks[chain]++;
              if (flop_bit !== loaded) begin
                load_errors[chain]++;
                fail($sformatf("chain %0d position %0d (%s) holds %b after window %0d, loaded %b", chain, position,
                               flop_name[chain][position - 1], flop_bit, window - 1, loaded));
              end
            end
          end
        end

        // UNLOAD AND STREAM
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (window > 0 && index < length[chain]) begin
            int position;
            logic expected;
            position = length[chain] - index;
            expected = read_bit[chain][position - 1] ^ unload_inverted[chain][position - 1];
            unload_checks[chain]++;
            if (scan_out[chain] !== expected) begin
              unload_errors[chain]++;
              fail($sformatf("scan_out[%0d] is %b while unloading position %0d (%s), expected %b", chain,
                             scan_out[chain], position, flop_name[chain][position - 1], expected));
            end
          end
          if (edges >= length[chain]) begin
            logic expected;
            expected = applied[chain][edges - length[chain]] ^ inverting[chain];
            stream_checks[chain]++;
            if (scan_out[chain] !== expected) begin
              stream_errors[chain]++;
              fail($sformatf("scan_out[%0d] is %b after %0d shift cycles, expected %b", chain, scan_out[chain],
                             edges, expected));
            end
          end
        end

        // APPLIED BITS
        // After the window's last edge, position p holds the bit applied at index longest - p.
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          logic loaded;
          position = longest - index;
          loaded = 1'b0;
          if (position <= length[chain] && window < windows - 1) begin
            loaded = (window < position_bits) ? position[window] : 1'b0;
            loaded ^= load_inverted[chain][position - 1];
          end
          scan_in[chain] = loaded;
          applied[chain].push_back(loaded);
        end
        @(posedge clk);
        edges++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0s, %0d loaded bits read by name (%0d wrong), %0d unloaded (%0d wrong), %0d in the stream (%0d wrong)",
               chain, length[chain], inverting[chain] ? "inverting" : "not inverting", load_checks[chain],
               load_errors[chain], unload_checks[chain], unload_errors[chain], stream_checks[chain],
               stream_errors[chain]);
    if (failures == 0)
      $display("SCANSHIFT PASS: %0d flops in %0d chains, %0d shift cycles, %0d load windows, every flop in its described place and inversion",
               flop_count, CHAINS, edges, windows - 1);
    else
      $error("SCANSHIFT FAIL: %0d bits differ from the scan description", failures);
    $finish;
  end

endmodule
