`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;      // pattern bits beyond the chain length
  localparam int REPORT_LIMIT = 20;
  localparam realtime SHIFT_PERIOD = 10ns;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic [127:0] win_tdata = '0;
  logic         win_tvalid = 1'b0;
  logic         win_tready;
  logic         win_tlast = 1'b0;
  logic [0:0]   win_tuser = '0;
  logic [255:0] cur_tdata = '0;
  logic         cur_tvalid = 1'b0;
  logic         cur_tready;
  logic         cur_tlast = 1'b0;
  logic [0:0]   cur_tuser = '0;
  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tready = 1'b1;
  logic         rec_tlast;
  logic [0:0]   rec_tuser;
  logic [11:0]  axil_awaddr = '0;
  logic [2:0]   axil_awprot = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic [2:0]   axil_arprot = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dravite_vqe dut (.*);

  // SHIFT CLOCKS
  // Both clocks run at the shift rate with rising edges together. No chain mixes
  // the two domains, so their relative phase does not matter here.
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) ctrl_clk = ~ctrl_clk;

  // CHAIN TABLE
  int unsigned chain_table [2 * CHAINS];
  int          chain_length [CHAINS];
  bit          chain_inversion [CHAINS];
  int          pattern_length [CHAINS];
  bit          stream [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          errors;

  task automatic fail_now(string message);
    $error("%s", message);
    $display("FAIL %s", message);
    $finish;
  endtask

  task automatic read_chain_table();
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      fail_now("no chain table given (+chains=FILE)");
    end
    foreach (chain_table[i]) chain_table[i] = 0;
    $readmemh(table_file, chain_table);
    foreach (chain_length[chain]) begin
      chain_length[chain] = chain_table[2 * chain];
      chain_inversion[chain] = chain_table[2 * chain + 1][0];
      pattern_length[chain] = chain_length[chain] + EXTRA_BITS;
      if (chain_length[chain] == 0) begin
        fail_now($sformatf("chain %0d has no flops in the table %s", chain, table_file));
      end
    end
  endtask

  // FUNCTIONAL MODE OUTPUTS
  task automatic check_outputs_low(int cycles, string phase);
    repeat (cycles) begin
      @(negedge core_clk);
      if (scan_out !== 16'h0000) begin
        errors++;
        $display("scan_out = %h with scan_en = 0 (%s) at %t", scan_out, phase, $realtime);
      end
    end
  endtask

  initial begin
    int unsigned seed;
    int cycles;

    read_chain_table();
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // FROM UNKNOWN STATE
    // The flops still hold X here, and the output gates must block them.
    scan_in = $urandom();
    check_outputs_low(4, "unknown state");

    // PATTERNS
    cycles = 0;
    foreach (chain_length[chain]) begin
      cycles = (2 * chain_length[chain] + EXTRA_BITS > cycles) ? 2 * chain_length[chain] + EXTRA_BITS : cycles;
    end
    foreach (stream[chain]) begin
      repeat (cycles) stream[chain].push_back(1'($urandom()));
    end

    // SHIFT
    // Bit j enters at rising edge j and, after chain_length edges, shows at scan_out
    // from edge j + chain_length - 1 on, inverted once for every QN stage.
    @(negedge core_clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
        foreach (chain_length[chain]) begin
          int bit_index;
          logic expected;
          bit_index = cycle - chain_length[chain];
          if (bit_index < 0 || bit_index >= pattern_length[chain]) continue;
          expected = stream[chain][bit_index] ^ chain_inversion[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("chain %0d bit %0d: scan_out = %b, expected %b at %t",
                       chain, bit_index, scan_out[chain], expected, $realtime);
            end
          end
        end
      end
      if (cycle < cycles) begin
        foreach (chain_length[chain]) scan_in[chain] = stream[chain][cycle];
      end
    end

    // BACK TO FUNCTIONAL MODE
    scan_en = 1'b0;
    #1ns;
    if (scan_out !== 16'h0000) begin
      errors++;
      $display("scan_out = %h just after scan_en fell", scan_out);
    end
    check_outputs_low(16, "after shift");

    // SUMMARY
    foreach (chain_length[chain]) begin
      $display("chain %2d: %4d flops, inversion %0d, %4d bits compared, %0d mismatches",
               chain, chain_length[chain], chain_inversion[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != pattern_length[chain]) begin
        errors++;
        $display("chain %0d: only %0d of %0d pattern bits compared", chain, compared[chain], pattern_length[chain]);
      end
    end
    if (errors != 0) begin
      fail_now($sformatf("%0d errors in the scan shift", errors));
    end
    $display("PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(SHIFT_PERIOD * 20000);
    fail_now("watchdog: the shift did not finish");
  end

endmodule
