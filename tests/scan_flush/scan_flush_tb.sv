`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int ONE_OFFSET = 8;
  localparam int ONE_SPACING = 5;
  localparam int REPORT_LIMIT = 4;

  // shift mode: clk and pclk at one period and in phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever begin
    #(PERIOD / 2.0);
    clk = ~clk;
    pclk = ~pclk;
  end

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic h_axis_tready;
  logic y_axis_tready;
  logic [63:0] llr_axis_tdata;
  logic llr_axis_tvalid;
  logic llr_axis_tlast;

  mdet_tile u_tile (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .h_axis_tdata(96'd0),
    .h_axis_tuser(16'd0),
    .h_axis_tvalid(1'b0),
    .h_axis_tlast(1'b0),
    .h_axis_tready(h_axis_tready),
    .y_axis_tdata(96'd0),
    .y_axis_tuser(16'd0),
    .y_axis_tvalid(1'b0),
    .y_axis_tlast(1'b0),
    .y_axis_tready(y_axis_tready),
    .llr_axis_tdata(llr_axis_tdata),
    .llr_axis_tvalid(llr_axis_tvalid),
    .llr_axis_tlast(llr_axis_tlast),
    .llr_axis_tready(1'b1),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // An alternating word for one flush, then zeros with a single one for a second flush. The one stands at
  // another place in each chain, so chains that were swapped or joined do not pass.
  int longest;
  int flush_cycles;

  function automatic logic pattern(input int chain, input int cycle);
    if (cycle < 0)
      return 1'bx;
    if (cycle < flush_cycles)
      return 1'((cycle + chain) % 2);
    return 1'(cycle - flush_cycles == ONE_OFFSET + ONE_SPACING * chain);
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycle = 0;

  // the bit for edge n is set up in the low phase before it, and scan_out is read in the low phase after it
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    flush_cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
    end

    while (cycle < 2 * flush_cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - CHAIN_LENGTH[chain] + 1;
        if (sent >= 0) begin
          expected = pattern(chain, sent) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("ERROR scan_out[%0d] at shift %0d: %b, expected %b (bit %0d of scan_in[%0d])", chain, cycle,
                       scan_out[chain], expected, sent, chain);
          end
        end
      end
      cycle++;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d shifts checked, %0d mismatches%s", chain, CHAIN_LENGTH[chain],
                 checked[chain], mismatches[chain],
                 first_mismatch[chain] < 0 ? "" : $sformatf(", first at shift %0d", first_mismatch[chain]));
        if (mismatches[chain] != 0 || checked[chain] == 0)
          failed++;
      end
      $display("%0d shifts of %0.1f ns", cycle, PERIOD);
      if (failed == 0) begin
        $display("SCAN-FLUSH PASS");
      end else begin
        $display("SCAN-FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
        $error("scan chains do not shift");
      end
    end
    $finish;
  end

endmodule
