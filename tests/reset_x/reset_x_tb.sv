`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;

  // reset sequence and judging, in cycles of each domain's own clock
  localparam int IDLE_PCLK_CYCLES = 4;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int CORE_RELEASE_DELAY_CLK = 13;
  localparam int RUN_PCLK_CYCLES = 300;

  // Outputs are judged from the fourth edge after a reset pin falls, which allows two synchroniser
  // stages, one edge for the reset to act and one to spare.
  localparam int JUDGE_FROM_EDGE = 4;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_N0 = 12'h020;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int REPORT_LIMIT = 3;

  // pclk starts a third of a clk period late, so that no edges of the two clocks meet
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 3.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // tile
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        h_axis_tready;
  logic        y_axis_tready;
  logic [63:0] llr_axis_tdata;
  logic        llr_axis_tvalid;
  logic        llr_axis_tlast;
  logic [7:0]  scan_out;

  mdet_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // edges counted from the fall of each reset pin
  int clk_edges = -1;
  int pclk_edges = -1;
  int core_release_edge;
  int apb_release_edge;
  int errors = 0;
  int unknown_count [string];

  always @(posedge clk)
    if (clk_edges >= 0)
      clk_edges++;

  always @(posedge pclk)
    if (pclk_edges >= 0)
      pclk_edges++;

  task automatic report(input string port, input string value, input int edge_count, input string clock);
    errors++;
    if (!unknown_count.exists(port))
      unknown_count[port] = 0;
    unknown_count[port]++;
    if (unknown_count[port] <= REPORT_LIMIT)
      $display("ERROR %s unknown (%s) at %0t, %s edge %0d after the reset pin fell", port, value, $realtime, clock,
               edge_count);
  endtask

  // the first edge from which each output stayed known
  int known_from [string];
  string known_clock [string];

  task automatic track(input string port, input logic unknown, input int edge_count, input string clock);
    known_clock[port] = clock;
    if (unknown)
      known_from[port] = -1;
    else if (!known_from.exists(port) || known_from[port] < 0)
      known_from[port] = edge_count;
  endtask

  // core domain outputs, sampled in the low phase
  always @(negedge clk) begin
    if (clk_edges >= 0) begin
      track("h_axis_tready", $isunknown(h_axis_tready), clk_edges, "clk");
      track("y_axis_tready", $isunknown(y_axis_tready), clk_edges, "clk");
      track("llr_axis_tvalid", $isunknown(llr_axis_tvalid), clk_edges, "clk");
      track("llr_axis_tlast", $isunknown(llr_axis_tlast), clk_edges, "clk");
      track("scan_out", $isunknown(scan_out), clk_edges, "clk");
    end
    if (clk_edges >= JUDGE_FROM_EDGE) begin
      if ($isunknown(h_axis_tready))
        report("h_axis_tready", $sformatf("%b", h_axis_tready), clk_edges, "clk");
      if ($isunknown(y_axis_tready))
        report("y_axis_tready", $sformatf("%b", y_axis_tready), clk_edges, "clk");
      if ($isunknown(llr_axis_tvalid))
        report("llr_axis_tvalid", $sformatf("%b", llr_axis_tvalid), clk_edges, "clk");
      if ($isunknown(llr_axis_tlast))
        report("llr_axis_tlast", $sformatf("%b", llr_axis_tlast), clk_edges, "clk");
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out), clk_edges, "clk");
      if (llr_axis_tvalid === 1'b1 && $isunknown(llr_axis_tdata))
        report("llr_axis_tdata", $sformatf("%h", llr_axis_tdata), clk_edges, "clk");
    end
  end

  // apb domain outputs
  always @(negedge pclk) begin
    if (pclk_edges >= 0) begin
      track("apb_pready", $isunknown(apb_pready), pclk_edges, "pclk");
      track("apb_pslverr", $isunknown(apb_pslverr), pclk_edges, "pclk");
    end
    if (pclk_edges >= JUDGE_FROM_EDGE) begin
      if ($isunknown(apb_pready))
        report("apb_pready", $sformatf("%b", apb_pready), pclk_edges, "pclk");
      if ($isunknown(apb_pslverr))
        report("apb_pslverr", $sformatf("%b", apb_pslverr), pclk_edges, "pclk");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        report("apb_prdata", $sformatf("%h", apb_prdata), pclk_edges, "pclk");
    end
  end

  // reads of the apb domain and of core registers behind the crossing and behind a clock gate
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("ERROR read of 0x%03h: no apb_pready after %0d pclk cycles", address, waited);
    end else begin
      $display("read 0x%03h: 0x%08h, pslverr %b, %0d wait cycles", address, apb_prdata, apb_pslverr, waited - 1);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // sequence
  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);

    #(PCLK_PERIOD / 4.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_edges = 0;
    pclk_edges = 0;

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    presetn = 1'b1;
    apb_release_edge = pclk_edges;
    repeat (CORE_RELEASE_DELAY_CLK) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    core_release_edge = clk_edges;
    $display("rst_n rose after clk edge %0d, presetn after pclk edge %0d", core_release_edge, apb_release_edge);

    repeat (RUN_PCLK_CYCLES / 2) @(posedge pclk);
    apb_read(REG_ID);
    apb_read(REG_CTRL);
    apb_read(REG_STATUS);
    apb_read(REG_N0);
    repeat (RUN_PCLK_CYCLES / 2) @(posedge pclk);

    foreach (known_from[port]) begin
      if (known_from[port] < 0)
        $display("%s: unknown at the end", port);
      else
        $display("%s: known from %s edge %0d", port, known_clock[port], known_from[port]);
    end
    $display("judged from edge %0d after the reset pins fell to clk edge %0d and pclk edge %0d", JUDGE_FROM_EDGE,
             clk_edges, pclk_edges);
    foreach (unknown_count[port])
      $display("%s: %0d unknown samples after reset", port, unknown_count[port]);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
