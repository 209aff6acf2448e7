`timescale 1ns/1ps

module mdet_tile_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_APB_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ERR = 12'h018;
  localparam logic [11:0] REG_N0 = 12'h020;
  localparam logic [11:0] REG_LLR_SHIFT = 12'h024;
  localparam logic [11:0] REG_PROG = 12'h028;
  localparam logic [11:0] REG_PIVOT_CYCLES = 12'h030;
  localparam logic [11:0] REG_BLOCKS_DONE = 12'h034;
  localparam logic [11:0] REG_CMEM_ADDR = 12'h040;
  localparam logic [11:0] REG_CMEM_WDATA_LO = 12'h044;
  localparam logic [11:0] REG_CMEM_WDATA_HI = 12'h048;
  localparam logic [11:0] REG_CMEM_RDATA_LO = 12'h04C;
  localparam logic [11:0] REG_CMEM_RDATA_HI = 12'h050;

  localparam logic [31:0] TILE_ID = 32'h4D444554;
  localparam logic [31:0] ERR_ALL = 32'h1F;

  localparam int LLR_DEPTH = 16384;
  localparam int PACKETS = 256;

  // parameter file slots
  localparam int PAR_N0 = 0;
  localparam int PAR_LLR_SHIFT = 1;
  localparam int PAR_PIVOT_CYCLES = 2;
  localparam int PAR_PROG = 3;
  localparam int PAR_PHASES = 4;
  localparam int PAR_DELAY = 5;
  localparam int PAR_CMEM = 6;
  localparam int PAR_PHASE = 8;
  localparam int PAR_ERR = 24;
  localparam int PAR_EXTRA = 32;
  localparam int PAR_SPECIAL = 48;
  localparam int PAR_RESET = 56;

  string test = "";
  int errors = 0;

  // clocks
  real clk_period = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;
  longint test_start = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk is offset so that its edges never line up with clk
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle++;

  // dut
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] h_axis_tdata;
  logic [15:0] h_axis_tuser;
  logic h_axis_tvalid;
  logic h_axis_tlast;
  logic h_axis_tready;
  logic [95:0] y_axis_tdata;
  logic [15:0] y_axis_tuser;
  logic y_axis_tvalid;
  logic y_axis_tlast;
  logic y_axis_tready;
  logic [63:0] llr_axis_tdata;
  logic llr_axis_tvalid;
  logic llr_axis_tlast;
  logic llr_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mdet_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .h_axis_tdata(h_axis_tdata),
    .h_axis_tuser(h_axis_tuser),
    .h_axis_tvalid(h_axis_tvalid),
    .h_axis_tlast(h_axis_tlast),
    .h_axis_tready(h_axis_tready),
    .y_axis_tdata(y_axis_tdata),
    .y_axis_tuser(y_axis_tuser),
    .y_axis_tvalid(y_axis_tvalid),
    .y_axis_tlast(y_axis_tlast),
    .y_axis_tready(y_axis_tready),
    .llr_axis_tdata(llr_axis_tdata),
    .llr_axis_tvalid(llr_axis_tvalid),
    .llr_axis_tlast(llr_axis_tlast),
    .llr_axis_tready(llr_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stream sources
  axis_source #(.DEPTH(1024), .GROUPS(256)) u_h_source (
    .clk(clk),
    .tdata(h_axis_tdata),
    .tuser(h_axis_tuser),
    .tlast(h_axis_tlast),
    .tvalid(h_axis_tvalid),
    .tready(h_axis_tready)
  );

  axis_source #(.DEPTH(8192), .GROUPS(256)) u_y_source (
    .clk(clk),
    .tdata(y_axis_tdata),
    .tuser(y_axis_tuser),
    .tlast(y_axis_tlast),
    .tvalid(y_axis_tvalid),
    .tready(y_axis_tready)
  );

  // test data
  logic [31:0] params [64];
  logic [63:0] cmem_image [128];
  logic [71:0] llr_expect [LLR_DEPTH];
  int packet_first [PACKETS + 1];
  int packet_count = 0;

  task automatic error(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %s, cycle %0d (%0t): %s", test, cycle, $realtime, what);
  endtask

  task automatic load_data();
    string prefix;
    int beats;
    prefix = {"tests/cases/", test};
    for (int i = 0; i < 64; i++)
      params[i] = '0;
    for (int i = 0; i < LLR_DEPTH; i++)
      llr_expect[i] = '0;
    $readmemh({prefix, "_par.hex"}, params);
    if (params[PAR_CMEM] != 0)
      $readmemh({prefix, "_cmem.hex"}, cmem_image);
    else
      $readmemh("tests/cases/cmem_image.hex", cmem_image);
    $readmemh({prefix, "_llr.hex"}, llr_expect);
    u_h_source.load({prefix, "_h.hex"});
    u_y_source.load({prefix, "_y.hex"});

    beats = 0;
    packet_count = 0;
    packet_first[0] = 0;
    while (beats < LLR_DEPTH && llr_expect[beats][71]) begin
      if (llr_expect[beats][64]) begin
        packet_count++;
        packet_first[packet_count] = beats + 1;
      end
      beats++;
    end
    if (packet_count != u_y_source.group_count)
      error($sformatf("%0d expected packets for %0d blocks", packet_count, u_y_source.group_count));
    if (u_y_source.group_count == 0)
      error("no blocks were loaded");
  endtask

  // llr stream
  int out_packet = 0;
  int out_beat = 0;
  int packets_done = 0;
  int packets_since_reset = 0;
  longint out_beats = 0;
  longint packet_done_cycle [PACKETS];
  int backpressure = 0;
  int stall_percent = 50;
  logic checking = 1'b0;
  logic in_core_reset = 1'b0;
  logic core_reset_acting = 1'b0;
  logic apb_reset_acting = 1'b0;

  // dut outputs are judged at the falling edge, where they hold the values that the next rising edge sees
  always @(negedge clk) begin
    if (checking && llr_axis_tvalid && llr_axis_tready) begin
      out_beats++;
      if (core_reset_acting) begin
        error("llr_axis beat during core reset");
      end else if (out_packet >= packet_count) begin
        error($sformatf("llr_axis beat %h after the last expected packet", llr_axis_tdata));
      end else begin
        logic [71:0] expected;
        expected = llr_expect[packet_first[out_packet] + out_beat];
        if (llr_axis_tdata !== expected[63:0] || llr_axis_tlast !== expected[64]) begin
          string detail;
          detail = "";
          for (int n = 0; n < 8; n++)
            if (llr_axis_tdata[8 * n +: 8] !== expected[8 * n +: 8])
              detail = {detail, $sformatf(" llr %0d: %0d not %0d;", 8 * out_beat + n,
                        $signed(llr_axis_tdata[8 * n +: 8]), $signed(expected[8 * n +: 8]))};
          error($sformatf("packet %0d beat %0d: data %h tlast %0b, expected %h tlast %0b;%s", out_packet, out_beat,
                llr_axis_tdata, llr_axis_tlast, expected[63:0], expected[64], detail));
        end
        if (expected[64]) begin
          packet_done_cycle[out_packet] = cycle;
          out_packet++;
          out_beat = 0;
          packets_done++;
          packets_since_reset++;
        end else begin
          out_beat++;
        end
      end
    end
  end

  // a beat offered must stay until it is taken, except at a core reset
  logic llr_waiting = 1'b0;
  logic [64:0] llr_offered;

  always @(negedge clk) begin
    if (checking && llr_waiting && !in_core_reset) begin
      if (!llr_axis_tvalid)
        error("llr_axis_tvalid fell before its beat was taken");
      else if ({llr_axis_tlast, llr_axis_tdata} !== llr_offered)
        error("llr_axis beat changed before it was taken");
    end
    llr_waiting = llr_axis_tvalid && !llr_axis_tready;
    llr_offered = {llr_axis_tlast, llr_axis_tdata};
  end

  // output back-pressure: 0 ready, 1 random, 2 stalled, 3 long random stalls
  int stall_left = 0;

  always @(posedge clk) begin
    #0.1;
    case (backpressure)
      0: llr_axis_tready = 1'b1;
      1: llr_axis_tready = $urandom_range(99) >= stall_percent;
      2: llr_axis_tready = 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          llr_axis_tready = 1'b0;
        end else if ($urandom_range(999) < 4) begin
          stall_left = $urandom_range(1500, 200);
          llr_axis_tready = 1'b0;
        end else begin
          llr_axis_tready = $urandom_range(99) >= 20;
        end
      end
    endcase
  end

  // the ports of a domain in reset accept nothing
  always @(negedge clk) begin
    if (core_reset_acting) begin
      if (h_axis_tready)
        error("h_axis_tready high during core reset");
      if (y_axis_tready)
        error("y_axis_tready high during core reset");
      if (llr_axis_tvalid)
        error("llr_axis_tvalid high during core reset");
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_acting) begin
      if (apb_pready)
        error("apb_pready high during APB reset");
      if (apb_pslverr)
        error("apb_pslverr high during APB reset");
    end
  end

  // apb master, driving a nanosecond after the rising edge and sampling at the falling edge
  int apb_wait_limit = 0;
  int apb_longest_wait = 0;
  realtime apb_start_at = 0;
  realtime apb_done_at = 0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output logic done,
                            input logic at_edge = 1'b0);
    int waited;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    if (!at_edge) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_start_at = $realtime;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn)
        break;
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1'b1;
        apb_done_at = $realtime;
        break;
      end
      waited++;
      if (waited == apb_wait_limit + 1 && apb_wait_limit > 0)
        error($sformatf("APB %s of 0x%03h waited more than %0d pclk cycles for apb_pready", write ? "write" : "read",
              addr, apb_wait_limit));
      if (waited == 20000) begin
        error($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
        break;
      end
    end
    if (done && waited > apb_longest_wait)
      apb_longest_wait = waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    logic done;
    apb_access(1'b1, addr, data, rdata, slverr, done);
    if (done && slverr)
      error($sformatf("APB write of 0x%03h refused", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    logic done;
    apb_access(1'b0, addr, '0, data, slverr, done);
    if (done && slverr)
      error($sformatf("APB read of 0x%03h refused", addr));
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, string name, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s read 0x%08h, expected 0x%08h", name, data & mask, expected & mask));
  endtask

  task automatic check_refused(logic write, logic [11:0] addr, string what);
    logic [31:0] data;
    logic slverr;
    logic done;
    apb_access(write, addr, 32'hFFFF_FFFF, data, slverr, done);
    if (done && !slverr)
      error($sformatf("%s completed without apb_pslverr", what));
  endtask

  // status checks
  task automatic check_err(logic [31:0] expected, string where);
    check_reg(REG_ERR, expected, {"ERR ", where});
    apb_write(REG_ERR, ERR_ALL);
    check_reg(REG_ERR, 32'h0, {"ERR after clearing, ", where});
  endtask

  task automatic check_idle(string where);
    check_reg(REG_STATUS, 32'h0, {"STATUS when idle, ", where});
    check_reg(REG_BLOCKS_DONE, packets_since_reset, {"BLOCKS_DONE ", where});
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_APB_STATUS, data);
      polls++;
      if (data[31:2] != 0)
        error($sformatf("APB_STATUS read 0x%08h", data));
    end while (data[0] && polls < 200);
    if (data[0])
      error("APB_STATUS.CORE_IN_RESET never cleared");
  endtask

  // power-up
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge pclk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;
  endtask

  task automatic check_reset_values();
    check_reg(REG_ID, TILE_ID, "ID");
    wait_core_ready();
    check_reg(REG_APB_STATUS, 32'h0, "APB_STATUS after reset");
    check_reg(REG_CTRL, 32'h0, "CTRL reset value");
    check_reg(REG_STATUS, 32'h0, "STATUS reset value");
    check_reg(REG_ERR, 32'h0, "ERR reset value");
    check_reg(REG_N0, 32'h0001_0000, "N0 reset value");
    check_reg(REG_LLR_SHIFT, 32'h3, "LLR_SHIFT reset value");
    check_reg(REG_PROG, params[PAR_PROG], "PROG reset value");
    check_reg(REG_PIVOT_CYCLES, 32'h0, "PIVOT_CYCLES reset value");
    check_reg(REG_BLOCKS_DONE, 32'h0, "BLOCKS_DONE reset value");
    check_reg(REG_CMEM_ADDR, 32'h0, "CMEM_ADDR reset value");
    check_reg(REG_CMEM_WDATA_LO, 32'h0, "CMEM_WDATA_LO reset value");
    check_reg(REG_CMEM_RDATA_HI, 32'h0, "CMEM_RDATA_HI reset value");

    // field widths, write-only-to-clear and refused addresses
    check_reg(REG_ID | 12'h3, TILE_ID, "ID with address bits 1:0 set");
    apb_write(REG_N0, 32'hFFFF_FFFF);
    check_reg(REG_N0, 32'hFFFF_FFFF, "N0 after writing ones");
    apb_write(REG_LLR_SHIFT, 32'hFFFF_FFFF);
    check_reg(REG_LLR_SHIFT, 32'h7, "LLR_SHIFT after writing ones");
    apb_write(REG_CMEM_ADDR, 32'hFFFF_FFFF);
    check_reg(REG_CMEM_ADDR, 32'h7F, "CMEM_ADDR after writing ones");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    check_reg(REG_CTRL, 32'h0, "CTRL after writing ones above RUN");
    apb_write(REG_ERR, ERR_ALL);
    check_reg(REG_ERR, 32'h0, "ERR after clearing");
    apb_write(REG_PIVOT_CYCLES, 32'hFFFF_FFFF);
    check_reg(REG_PIVOT_CYCLES, 32'h0, "PIVOT_CYCLES after a write");
    check_refused(1'b0, 12'h008, "read of the unmapped address 0x008");
    check_refused(1'b1, 12'h02C, "write of the unmapped address 0x02C");
    check_refused(1'b0, 12'h054, "read of the unmapped address 0x054");
    check_refused(1'b1, 12'hFFC, "write of the unmapped address 0xFFC");
    check_reg(REG_APB_STATUS, 32'h0, "APB_STATUS after refused addresses");
  endtask

  task automatic load_cmem();
    apb_write(REG_CMEM_ADDR, 32'h0);
    for (int a = 0; a < 128; a++) begin
      apb_write(REG_CMEM_WDATA_LO, cmem_image[a][31:0]);
      apb_write(REG_CMEM_WDATA_HI, cmem_image[a][63:32]);
    end
    check_reg(REG_CMEM_ADDR, 32'h0, "CMEM_ADDR after 128 words");
  endtask

  task automatic check_cmem(int words);
    apb_write(REG_CMEM_ADDR, 32'h0);
    for (int a = 0; a < words; a++) begin
      check_reg(REG_CMEM_RDATA_LO, cmem_image[a][31:0], $sformatf("configuration word %0d, bits 31:0", a));
      check_reg(REG_CMEM_RDATA_HI, cmem_image[a][63:32], $sformatf("configuration word %0d, bits 63:32", a));
    end
    check_reg(REG_CMEM_ADDR, words % 128, "CMEM_ADDR after reading back");
  endtask

  task automatic configure(logic [31:0] n0, logic [31:0] llr_shift);
    apb_write(REG_N0, n0);
    apb_write(REG_LLR_SHIFT, llr_shift);
    check_reg(REG_N0, n0, "N0");
    check_reg(REG_LLR_SHIFT, llr_shift & 32'h7, "LLR_SHIFT");
  endtask

  task automatic run_tile();
    apb_write(REG_CTRL, 32'h1);
    check_reg(REG_CTRL, 32'h1, "CTRL");
  endtask

  // traffic
  task automatic release_matrices(int groups);
    u_h_source.release_groups = groups;
  endtask

  task automatic release_blocks(int groups);
    u_y_source.release_groups = groups;
  endtask

  task automatic wait_matrices(int groups, int limit = 20000);
    longint start;
    start = cycle;
    while (u_h_source.group < groups && cycle - start < limit)
      @(posedge clk);
    if (u_h_source.group < groups)
      error($sformatf("h_axis took %0d of %0d matrices in %0d cycles", u_h_source.group, groups, limit));
  endtask

  task automatic wait_blocks_in(int groups, int limit = 50000);
    longint start;
    start = cycle;
    while (u_y_source.group < groups && cycle - start < limit)
      @(posedge clk);
    if (u_y_source.group < groups)
      error($sformatf("y_axis took %0d of %0d blocks in %0d cycles", u_y_source.group, groups, limit));
  endtask

  task automatic wait_packets(int packets, int limit = 100000);
    longint start;
    start = cycle;
    while (out_packet < packets && cycle - start < limit)
      @(posedge clk);
    if (out_packet < packets)
      error($sformatf("%0d of %0d packets left llr_axis in %0d cycles", out_packet, packets, limit));
  endtask

  // finish one phase: all of its matrices and blocks in, all packets out, sticky flags as the model says
  task automatic finish_phase(int phase);
    int blocks;
    blocks = params[PAR_PHASE + 2 * phase + 1];
    wait_matrices(params[PAR_PHASE + 2 * phase]);
    wait_blocks_in(blocks);
    wait_packets(blocks);
    repeat (40) @(posedge clk);
    $display("phase %0d: %0d packets out by cycle %0d, ERR 0x%02h expected", phase, blocks, cycle, params[PAR_ERR + phase]);
    check_idle($sformatf("after phase %0d", phase));
    check_err(params[PAR_ERR + phase], $sformatf("after phase %0d", phase));
  endtask

  task automatic run_phase(int phase);
    release_matrices(params[PAR_PHASE + 2 * phase]);
    wait_matrices(params[PAR_PHASE + 2 * phase]);
    release_blocks(params[PAR_PHASE + 2 * phase + 1]);
    finish_phase(phase);
  endtask

  // resets
  task automatic core_reset(int hold_cycles, int resume_matrix, int resume_block, logic restart = 1'b1);
    @(posedge clk);
    $display("core reset at cycle %0d: %0d matrices and %0d blocks in, packet %0d at beat %0d, %0d matrix beats in",
             cycle, u_h_source.group, u_y_source.group, out_packet, out_beat,
             u_h_source.position - u_h_source.first[u_h_source.group]);
    #0.1;
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    u_h_source.flush = restart;
    u_y_source.flush = restart;
    u_h_source.resume_group = resume_matrix;
    u_y_source.resume_group = resume_block;
    repeat (4) @(posedge clk);
    core_reset_acting = 1'b1;
    u_h_source.flush = 1'b0;
    u_y_source.flush = 1'b0;
    out_packet = resume_block;
    out_beat = 0;
    packets_since_reset = 0;
    repeat (hold_cycles - 4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    core_reset_acting = 1'b0;
    in_core_reset = 1'b0;
  endtask

  task automatic apb_reset(int hold_cycles);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    apb_reset_acting = 1'b1;
    repeat (hold_cycles - 4) @(posedge pclk);
    apb_reset_acting = 1'b0;
    #1;
    presetn = 1'b1;
  endtask

  task automatic start_tile();
    load_data();
    power_up();
    check_reset_values();
    load_cmem();
    configure(params[PAR_N0], params[PAR_LLR_SHIFT]);
    run_tile();
  endtask

  // power-up, the run's first matrices, then its first blocks with the output held as given
  task automatic start_traffic(int block_backpressure = 0);
    start_tile();
    backpressure = 0;
    release_matrices(params[PAR_SPECIAL]);
    wait_matrices(params[PAR_SPECIAL]);
    backpressure = block_backpressure;
    release_blocks(params[PAR_SPECIAL + 1]);
    wait_blocks_in(params[PAR_SPECIAL + 1]);
  endtask

  task automatic check_all_out();
    if (out_packet != packet_count)
      error($sformatf("%0d of %0d packets were checked", out_packet, packet_count));
  endtask

  // tests
  task automatic test_workload();
    int blocks;
    real mean;
    logic [31:0] pivot;
    start_tile();
    blocks = params[PAR_PHASE + 1];
    backpressure = 0;
    release_matrices(params[PAR_PHASE]);
    wait_matrices(params[PAR_PHASE]);
    release_blocks(blocks);
    wait_packets(2);
    check_reg(REG_STATUS, 32'h1, "STATUS.BUSY in mid-run", 32'h1);
    finish_phase(0);
    mean = real'(packet_done_cycle[blocks - 1] - packet_done_cycle[0]) / real'(blocks - 1);
    for (int p = 1; p < blocks; p++)
      $display("packet %0d done at cycle %0d, %0d after the one before", p, packet_done_cycle[p],
               packet_done_cycle[p] - packet_done_cycle[p - 1]);
    $display("FIGURE mmse_block_cycles %0.2f", mean);
    apb_read(REG_PIVOT_CYCLES, pivot);
    $display("FIGURE pivot_cycles %0d", pivot);
    if (pivot !== params[PAR_PIVOT_CYCLES])
      error($sformatf("PIVOT_CYCLES read %0d, the model counts %0d", pivot, params[PAR_PIVOT_CYCLES]));
    apb_write(REG_PIVOT_CYCLES, 32'h0);
    check_reg(REG_PIVOT_CYCLES, 32'h0, "PIVOT_CYCLES after a write");
  endtask

  // phases separated by idle points, each with its own N0 and LLR_SHIFT
  task automatic test_phases();
    start_tile();
    backpressure = test == "modulations" ? 1 : 0;
    stall_percent = 30;
    u_h_source.gap_percent = test == "modulations" ? 30 : 0;
    u_y_source.gap_percent = test == "modulations" ? 20 : 0;
    for (int phase = 0; phase < params[PAR_PHASES]; phase++) begin
      if (params[PAR_RESET + phase] != 0) begin
        core_reset(40, u_h_source.group, u_y_source.group);
        wait_core_ready();
      end
      if (phase > 0)
        configure(params[PAR_EXTRA + 2 * phase], params[PAR_EXTRA + 2 * phase + 1]);
      if (params[PAR_RESET + phase] != 0)
        run_tile();
      run_phase(phase);
    end
  endtask

  task automatic test_backpressure();
    int stuck;
    logic [31:0] status;
    longint beats_before;
    start_tile();
    u_h_source.gap_percent = 40;
    u_y_source.gap_percent = 10;
    release_matrices(params[PAR_PHASE]);
    wait_matrices(params[PAR_PHASE]);

    // output stalled until the vector store is full
    backpressure = 2;
    release_blocks(params[PAR_PHASE + 1]);
    stuck = 0;
    while (stuck < 600 && cycle - test_start < 200000) begin
      @(negedge clk);
      stuck = y_axis_tvalid && !y_axis_tready ? stuck + 1 : 0;
    end
    if (u_y_source.group < 8)
      error($sformatf("y_axis stopped after %0d blocks, the vector store holds eight", u_y_source.group));
    apb_read(REG_STATUS, status);
    if ((status & ~32'h0000_0F01) != 0)
      error($sformatf("STATUS read 0x%08h", status));
    if (status[11:8] == 0 || status[11:8] > 8)
      error($sformatf("STATUS.BLOCKS_STORED read %0d with the store full", status[11:8]));
    if (out_beats != 0)
      error("llr_axis beats taken while tready was low");

    // long random stalls, then short ones
    backpressure = 3;
    finish_phase(0);
    backpressure = 1;
    stall_percent = 60;
    run_phase(1);

    // a core reset while the output has stalled in the middle of a packet
    stall_percent = 50;
    release_matrices(params[PAR_PHASE + 4]);
    wait_matrices(params[PAR_PHASE + 4]);
    release_blocks(params[PAR_PHASE + 5]);
    while ((out_packet <= params[PAR_PHASE + 3] || out_beat < 3) && cycle - test_start < 300000)
      @(posedge clk);
    backpressure = 2;
    repeat (800) @(posedge clk);
    @(negedge clk);
    if (!llr_axis_tvalid)
      error("no llr_axis beat was waiting when the stall ended");
    core_reset(params[PAR_DELAY], params[PAR_PHASE + 4], params[PAR_PHASE + 5]);

    // nothing may leave until a new block has arrived
    beats_before = out_beats;
    backpressure = 0;
    release_matrices(params[PAR_PHASE + 6]);
    wait_matrices(params[PAR_PHASE + 6]);
    repeat (200) @(posedge clk);
    if (out_beats != beats_before)
      error("llr_axis gave a beat after the reset before any block arrived");
    wait_core_ready();
    configure(params[PAR_EXTRA + 6], params[PAR_EXTRA + 7]);
    run_tile();
    release_blocks(params[PAR_PHASE + 7]);
    finish_phase(3);
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic slverr;
    logic done;
    longint beats_before;
    start_tile();

    // reset in mid-traffic, with a matrix half in and the next matrix and block waiting at the ports
    backpressure = 1;
    stall_percent = 40;
    release_matrices(params[PAR_SPECIAL]);
    wait_matrices(params[PAR_SPECIAL]);
    release_blocks(params[PAR_PHASE + 1]);
    while ((out_packet < 2 || out_beat < 5) && cycle - test_start < 100000)
      @(posedge clk);
    beats_before = u_h_source.accepted_beats;
    release_matrices(params[PAR_PHASE]);
    while (u_h_source.accepted_beats < beats_before + 2 && cycle - test_start < 100000)
      @(posedge clk);
    if (u_y_source.group >= params[PAR_PHASE + 1])
      error("every block was in before the reset, so the reset did not fall in mid-traffic");
    release_matrices(params[PAR_PHASE + 2]);
    release_blocks(params[PAR_PHASE + 3]);
    fork
      core_reset(params[PAR_DELAY], params[PAR_PHASE], params[PAR_PHASE + 1]);
      begin
        do begin
          apb_read(REG_APB_STATUS, status);
          if (status[31:1] != 0)
            error($sformatf("APB_STATUS read 0x%08h during core reset", status));
        end while (!status[0] && rst_n == 1'b0);
        check_reg(REG_ID, TILE_ID, "ID during core reset");
      end
    join
    if (!status[0])
      error("APB_STATUS.CORE_IN_RESET never rose during the core reset");

    // the first beats are taken in the first ready cycle
    while ((u_h_source.first_accept_cycle == 0 || u_y_source.first_accept_cycle == 0) && cycle - test_start < 300000)
      @(posedge clk);
    if (u_h_source.first_accept_cycle != u_h_source.first_ready_cycle)
      error($sformatf("h_axis first ready at cycle %0d after the reset, first beat taken at %0d",
            u_h_source.first_ready_cycle, u_h_source.first_accept_cycle));
    if (u_y_source.first_accept_cycle != u_y_source.first_ready_cycle)
      error($sformatf("y_axis first ready at cycle %0d after the reset, first beat taken at %0d",
            u_y_source.first_ready_cycle, u_y_source.first_accept_cycle));

    // core registers are back at their reset values, and the configuration memory is kept
    backpressure = 0;
    wait_core_ready();
    check_reg(REG_CTRL, 32'h0, "CTRL after core reset");
    check_reg(REG_ERR, 32'h0, "ERR after core reset");
    check_reg(REG_N0, 32'h0001_0000, "N0 after core reset");
    check_reg(REG_LLR_SHIFT, 32'h3, "LLR_SHIFT after core reset");
    check_reg(REG_BLOCKS_DONE, 32'h0, "BLOCKS_DONE after core reset");
    check_reg(REG_CMEM_ADDR, 32'h0, "CMEM_ADDR after core reset");
    check_cmem(128);
    configure(params[PAR_EXTRA + 2], params[PAR_EXTRA + 3]);
    run_tile();
    finish_phase(1);

    // accesses while the core is in reset, the first in the cycle after rst_n falls
    @(posedge pclk);
    #1;
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    apb_access(1'b1, REG_N0, 32'h0000_1234, data, slverr, done);
    if (!done || !slverr)
      error($sformatf("N0 write as the core reset began: done %0b, pslverr %0b", done, slverr));
    check_reg(REG_APB_STATUS, 32'h3, "APB_STATUS after a refused access");
    check_reg(REG_ID, TILE_ID, "ID during core reset");
    check_refused(1'b0, REG_N0, "N0 read during core reset");
    check_refused(1'b1, REG_CMEM_WDATA_HI, "configuration write during core reset");
    check_refused(1'b0, REG_CMEM_RDATA_LO, "configuration read during core reset");
    apb_write(REG_APB_STATUS, 32'h2);
    check_reg(REG_APB_STATUS, 32'h1, "APB_STATUS after clearing CORE_RESET_ERR");
    check_refused(1'b0, REG_STATUS, "STATUS read during core reset");
    check_reg(REG_APB_STATUS, 32'h3, "APB_STATUS after another refused access");
    apb_write(REG_APB_STATUS, 32'h2);
    check_reg(REG_APB_STATUS, 32'h1, "APB_STATUS cleared again");

    // an access in the first pclk cycle after rst_n rises is either refused or done, and never hangs
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    apb_access(1'b1, REG_N0, 32'h0000_4321, data, slverr, done, 1'b1);
    in_core_reset = 1'b0;
    if (!done)
      error("N0 write after the core reset never completed");
    $display("first access after the core reset: pslverr %0b", slverr);
    wait_core_ready();
    check_reg(REG_APB_STATUS, slverr ? 32'h2 : 32'h0, "APB_STATUS after the first access");
    check_reg(REG_N0, slverr ? 32'h0001_0000 : 32'h0000_4321, "N0 after the first access");
    apb_write(REG_APB_STATUS, 32'h2);
    packets_since_reset = 0;

    // a configuration-memory write waits for the block boundary, and the core reset ends it
    configure(params[PAR_EXTRA + 4], params[PAR_EXTRA + 5]);
    run_tile();
    release_matrices(params[PAR_PHASE + 4]);
    wait_matrices(params[PAR_PHASE + 4]);
    apb_write(REG_CMEM_ADDR, 32'h0);
    apb_write(REG_CMEM_WDATA_LO, cmem_image[0][31:0]);
    release_blocks(params[PAR_PHASE + 5]);
    wait_blocks_in(params[PAR_PHASE + 5]);
    repeat (params[PAR_SPECIAL + 1]) @(posedge clk);
    fork
      begin
        apb_access(1'b1, REG_CMEM_WDATA_HI, cmem_image[0][63:32], data, slverr, done);
        if (!done || !slverr)
          error($sformatf("configuration write outstanding at the core reset: done %0b, pslverr %0b", done, slverr));
      end
      begin
        repeat (8) @(posedge pclk);
        if (!apb_psel)
          error("the configuration write did not wait for the block boundary");
        core_reset(80, params[PAR_PHASE + 4], params[PAR_PHASE + 5]);
      end
    join
    wait_core_ready();
    check_reg(REG_APB_STATUS, 32'h2, "APB_STATUS after the outstanding access");
    apb_write(REG_APB_STATUS, 32'h2);
    check_reg(REG_APB_STATUS, 32'h0, "APB_STATUS cleared");
    check_cmem(128);
    configure(params[PAR_EXTRA + 6], params[PAR_EXTRA + 7]);
    run_tile();
    run_phase(3);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic slverr;
    logic done;
    start_tile();
    backpressure = 1;
    stall_percent = 40;
    release_matrices(params[PAR_PHASE]);
    wait_matrices(params[PAR_PHASE]);
    release_blocks(params[PAR_PHASE + 1]);

    // poll the core while the APB reset hits a transfer in flight
    fork
      begin
        int earlier;
        while (presetn === 1'b1) begin
          earlier = packets_since_reset;
          apb_access(1'b0, REG_BLOCKS_DONE, '0, data, slverr, done);
          if (done && (slverr || data < earlier || data > packets_since_reset))
            error($sformatf("BLOCKS_DONE read 0x%08h with %0d to %0d packets out", data, earlier, packets_since_reset));
        end
      end
      begin
        while (out_packet < 2 && cycle - test_start < 100000)
          @(posedge clk);
        @(posedge pclk);
        while (!apb_penable)
          @(posedge pclk);
        apb_reset(params[PAR_DELAY]);
      end
    join

    // a transfer starts in the first pclk cycle after presetn rises
    apb_access(1'b0, REG_ID, '0, data, slverr, done, 1'b1);
    if (!done || slverr || data !== TILE_ID)
      error($sformatf("first read after the APB reset: done %0b, pslverr %0b, ID 0x%08h", done, slverr, data));
    check_reg(REG_APB_STATUS, 32'h0, "APB_STATUS after APB reset");
    check_reg(REG_CTRL, 32'h1, "CTRL after APB reset");
    check_reg(REG_N0, params[PAR_N0], "N0 after APB reset");

    // configuration reads between blocks
    if (out_packet >= params[PAR_PHASE + 1] - 4)
      error("the traffic ended before the configuration reads");
    check_cmem(16);
    finish_phase(0);
  endtask

  task automatic test_hupdate();
    // old matrix in, the block on its index in, then the new matrix during the build
    start_traffic();
    repeat (params[PAR_DELAY]) @(posedge clk);
    release_matrices(params[PAR_SPECIAL] + 1);
    wait_matrices(params[PAR_SPECIAL] + 1);
    release_blocks(params[PAR_PHASE + 1]);
    finish_phase(0);

    // the same matrix before the build, then after the write-back
    for (int phase = 1; phase < params[PAR_PHASES]; phase++)
      run_phase(phase);
  endtask

  task automatic test_registers();
    int blocks;
    start_tile();
    backpressure = 0;

    // N0 and LLR_SHIFT written during a build reach only the blocks after it
    blocks = params[PAR_PHASE + 1];
    release_matrices(params[PAR_PHASE]);
    wait_matrices(params[PAR_PHASE]);
    release_blocks(1);
    wait_blocks_in(1);
    repeat (params[PAR_SPECIAL]) @(posedge clk);
    apb_write(REG_LLR_SHIFT, params[PAR_SPECIAL + 3]);
    apb_write(REG_N0, params[PAR_SPECIAL + 2]);
    if (out_packet != 0)
      error("the first block was out before the register writes");
    release_blocks(blocks);
    finish_phase(0);

    // RUN cleared during a block: that block leaves, the next ones wait until the store is full
    release_matrices(params[PAR_PHASE + 2]);
    wait_matrices(params[PAR_PHASE + 2]);
    release_blocks(blocks + 1);
    wait_blocks_in(blocks + 1);
    repeat (params[PAR_SPECIAL]) @(posedge clk);
    apb_write(REG_CTRL, 32'h0);
    release_blocks(params[PAR_PHASE + 3]);
    wait_packets(blocks + 1);
    wait_blocks_in(blocks + 9);
    repeat (400) @(posedge clk);
    if (out_packet != blocks + 1)
      error($sformatf("%0d packets left with RUN clear", out_packet - blocks - 1));
    if (u_y_source.group != blocks + 9)
      error($sformatf("%0d blocks in with RUN clear, the vector store holds eight", u_y_source.group - blocks - 1));
    check_reg(REG_STATUS, 32'h0000_0800, "STATUS with eight blocks waiting and RUN clear");
    run_tile();
    finish_phase(1);
  endtask

  // blocks queued on an index are detected with the matrix it held when they were complete
  task automatic test_order();
    int queued;
    logic [31:0] status;

    // blocks on one index fill the vector store behind a stalled output
    start_traffic(2);
    queued = params[PAR_SPECIAL + 1];
    repeat (600) @(posedge clk);
    @(negedge clk);
    if (y_axis_tready)
      error("y_axis_tready is high with the queued blocks in, so the vector store is not full");
    apb_read(REG_STATUS, status);
    $display("%0d blocks in with the output stalled, STATUS 0x%08h", u_y_source.group, status);
    if (status[11:8] < 7)
      error($sformatf("STATUS.BLOCKS_STORED read %0d with the vector store full and one block in the detector",
            status[11:8]));

    // matrices for other indices are written past them
    release_matrices(params[PAR_SPECIAL + 2]);
    wait_matrices(params[PAR_SPECIAL + 2], 200);
    check_reg(REG_STATUS, status, "STATUS after the matrices for other indices");
    if (out_beats != 0)
      error("llr_axis beats taken while tready was low");

    // a new matrix for the queued blocks' index, then one more block on it
    release_matrices(params[PAR_SPECIAL + 2] + 1);
    repeat (400) @(posedge clk);
    release_blocks(queued + 1);
    repeat (200) @(posedge clk);
    backpressure = 1;
    stall_percent = 30;
    release_blocks(params[PAR_PHASE + 1]);
    finish_phase(0);
  endtask

  task automatic test_wb_twice();
    start_traffic();

    // both matrices complete within the build, which takes over a hundred cycles
    repeat (params[PAR_DELAY]) @(posedge clk);
    release_matrices(params[PAR_SPECIAL] + params[PAR_SPECIAL + 2]);
    wait_matrices(params[PAR_SPECIAL] + params[PAR_SPECIAL + 2], 40);
    if (out_beats != 0)
      error("the first block's packet began before both matrices were in");
    release_blocks(params[PAR_PHASE + 1]);
    finish_phase(0);
  endtask

  // a core reset pulse on rst_n that falls pulse_edge clk edges after a pclk edge, against an N0 write that starts
  // access_pclk pclk edges after the same edge
  int writes_refused = 0;
  int writes_kept = 0;
  int writes_reset = 0;

  task automatic reset_against_write(int pulse_edge, real low_ns, int access_pclk, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] n0;
    logic slverr;
    logic done;
    realtime fall;
    realtime offset;
    string when;
    @(posedge pclk);
    fork
      begin
        repeat (access_pclk) @(posedge pclk);
        #1;
        apb_access(1'b1, REG_N0, value, data, slverr, done, 1'b1);
      end
      begin
        repeat (pulse_edge) @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        fall = $realtime;
        #(low_ns);
        rst_n = 1'b1;
      end
    join
    when = fall < apb_start_at ? "before" : fall > apb_done_at ? "after" : "during";
    offset = fall - apb_start_at;
    repeat (120) @(posedge clk);
    wait_core_ready();
    apb_read(REG_APB_STATUS, status);
    apb_read(REG_N0, n0);
    $display("rst_n low for %0.2f ns %s the N0 write (%0.2f ns from its start): done %0b, pslverr %0b, APB_STATUS 0x%0h, N0 0x%08h",
             low_ns, when, offset, done, slverr, status, n0);
    if (!done) begin
      error("the N0 write never completed");
    end else if (slverr) begin
      writes_refused++;
      if (n0 !== 32'h0001_0000)
        error($sformatf("the N0 write was refused %s the reset and still wrote 0x%08h", when, n0));
      if (status !== 32'h2)
        error($sformatf("APB_STATUS read 0x%08h after a refused write", status));
    end else begin
      if (n0 === value)
        writes_kept++;
      else
        writes_reset++;
      if (status !== 32'h0)
        error($sformatf("APB_STATUS read 0x%08h after a write without error", status));
      if (when == "before" && n0 !== value)
        error($sformatf("the N0 write after the reset completed without error and N0 read 0x%08h", n0));
      else if (when == "after" && n0 !== 32'h0001_0000)
        error($sformatf("N0 read 0x%08h after a core reset that followed its write", n0));
      else if (n0 !== value && n0 !== 32'h0001_0000)
        error($sformatf("N0 read 0x%08h after writing 0x%08h", n0, value));
    end
    apb_write(REG_APB_STATUS, 32'h2);
  endtask

  // APB_STATUS read every second pclk cycle across a one-cycle pulse on rst_n
  task automatic poll_core_reset(int pulse_edge);
    logic [31:0] status;
    logic slverr;
    logic done;
    int seen;
    seen = 0;
    @(posedge pclk);
    #1;
    fork
      begin
        repeat (pulse_edge) @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        #(clk_period);
        rst_n = 1'b1;
      end
      for (int poll = 0; poll < 24; poll++) begin
        apb_access(1'b0, REG_APB_STATUS, '0, status, slverr, done, 1'b1);
        if (!done || slverr || status[31:1] != 0)
          error($sformatf("APB_STATUS read 0x%08h, done %0b, pslverr %0b, during a core reset", status, done, slverr));
        seen += status[0];
      end
    join
    if (seen < 2)
      error($sformatf("APB_STATUS.CORE_IN_RESET was 1 in %0d reads, one every second pclk cycle, for a pulse %0d clk edges in",
            seen, pulse_edge));
    wait_core_ready();
  endtask

  task automatic test_short_core_reset();
    start_tile();
    backpressure = 0;
    writes_refused = 0;
    writes_kept = 0;
    writes_reset = 0;

    // one-cycle pulses swept across the write, from well before its start to after its completion
    for (int edge_number = 0; edge_number <= 200; edge_number += 3)
      reset_against_write(edge_number, clk_period, 12, 32'h0000_2000 + edge_number);
    $display("one-cycle pulses: %0d writes refused, %0d kept, %0d cleared by the reset after them",
             writes_refused, writes_kept, writes_reset);
    if (writes_refused == 0 || writes_kept == 0 || writes_reset == 0)
      error("the sweep missed one of refused, kept and reset writes");

    // 15 ns pulses with the write starting while rst_n is low
    for (int edge_number = 86; edge_number <= 95; edge_number += 3)
      reset_against_write(edge_number, 15.0, 12, 32'h0000_3000 + edge_number);

    for (int edge_number = 8; edge_number < 24; edge_number++)
      poll_core_reset(edge_number);

    packets_since_reset = 0;
    check_reg(REG_CTRL, 32'h0, "CTRL after the pulses");
    configure(params[PAR_N0], params[PAR_LLR_SHIFT]);
    run_tile();
    run_phase(0);
  endtask

  // an APB reset abandons a configuration-memory write that waits for the block boundary
  localparam int CANCEL_ADDR = 10;

  task automatic test_apb_reset_cancel();
    logic [31:0] data;
    logic slverr;
    logic done;
    start_traffic();
    apb_write(REG_CMEM_ADDR, CANCEL_ADDR);
    apb_write(REG_CMEM_WDATA_LO, ~cmem_image[CANCEL_ADDR][31:0]);
    repeat (params[PAR_DELAY]) @(posedge clk);
    fork
      begin
        apb_access(1'b1, REG_CMEM_WDATA_HI, ~cmem_image[CANCEL_ADDR][63:32], data, slverr, done);
        if (done)
          error($sformatf("the configuration write completed across the APB reset, pslverr %0b", slverr));
      end
      begin
        repeat (8) @(negedge pclk);
        if (!apb_psel || apb_pready || out_packet != 0)
          error("the configuration write did not wait for the block boundary");
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        #20;
        presetn = 1'b1;
      end
    join

    // the next write completes with its own effect, and nothing else has changed
    apb_access(1'b1, REG_N0, params[PAR_SPECIAL + 2], data, slverr, done);
    if (!done || slverr)
      error($sformatf("N0 write after the APB reset: done %0b, pslverr %0b", done, slverr));
    check_reg(REG_N0, params[PAR_SPECIAL + 2], "N0 after the APB reset");
    check_reg(REG_APB_STATUS, 32'h0, "APB_STATUS after the APB reset");
    check_reg(REG_CTRL, 32'h1, "CTRL after the APB reset");
    check_reg(REG_LLR_SHIFT, params[PAR_LLR_SHIFT], "LLR_SHIFT after the APB reset");
    check_reg(REG_PROG, params[PAR_PROG], "PROG after the APB reset");
    check_reg(REG_CMEM_ADDR, CANCEL_ADDR, "CMEM_ADDR after the abandoned write");
    check_reg(REG_CMEM_WDATA_LO, ~cmem_image[CANCEL_ADDR][31:0], "CMEM_WDATA_LO after the abandoned write");
    release_blocks(params[PAR_PHASE + 1]);
    finish_phase(0);
    check_cmem(128);
  endtask

  // nothing starts before software sets RUN, after power-up and after a core reset alone
  localparam int CMEM_WAIT_LIMIT = 8;

  task automatic test_run_gate();
    logic [31:0] data;
    longint beats_before;
    load_data();
    power_up();
    check_reset_values();
    backpressure = 0;

    // a matrix and a block before the configuration memory is loaded
    release_matrices(params[PAR_PHASE]);
    wait_matrices(params[PAR_PHASE]);
    release_blocks(params[PAR_PHASE + 1]);
    wait_blocks_in(params[PAR_PHASE + 1]);
    repeat (1000) @(posedge clk);
    check_reg(REG_STATUS, params[PAR_PHASE + 1] << 8, "STATUS with RUN clear after power-up");

    // configuration-memory accesses do not wait for a block
    apb_wait_limit = CMEM_WAIT_LIMIT;
    apb_longest_wait = 0;
    apb_write(REG_CMEM_ADDR, 32'h0);
    for (int a = 0; a < 4; a++) begin
      apb_read(REG_CMEM_RDATA_LO, data);
      apb_read(REG_CMEM_RDATA_HI, data);
    end
    load_cmem();
    check_cmem(128);
    apb_wait_limit = 0;
    $display("longest wait for apb_pready with RUN clear: %0d pclk cycles", apb_longest_wait);
    configure(params[PAR_N0], params[PAR_LLR_SHIFT]);
    repeat (1500) @(posedge clk);
    if (out_beats != 0)
      error("llr_axis gave a beat before RUN was set after power-up");
    check_reg(REG_STATUS, params[PAR_PHASE + 1] << 8, "STATUS after N0 is written with RUN clear");
    check_reg(REG_CTRL, 32'h0, "CTRL before RUN is set");
    run_tile();
    finish_phase(0);

    // core reset alone in mid-traffic
    backpressure = 1;
    stall_percent = 40;
    release_matrices(params[PAR_PHASE + 2]);
    wait_matrices(params[PAR_PHASE + 2]);
    release_blocks(params[PAR_PHASE + 3]);
    while ((out_packet < params[PAR_PHASE + 1] + 2 || out_beat < 5) && cycle - test_start < 200000)
      @(posedge clk);
    if (u_y_source.group >= params[PAR_PHASE + 3])
      error("every block was in before the reset, so the reset did not fall in mid-traffic");
    core_reset(params[PAR_DELAY], params[PAR_PHASE + 2], params[PAR_PHASE + 3]);
    backpressure = 0;
    wait_core_ready();
    check_reg(REG_CTRL, 32'h0, "CTRL after core reset");
    check_reg(REG_N0, 32'h0001_0000, "N0 after core reset");
    check_reg(REG_LLR_SHIFT, 32'h3, "LLR_SHIFT after core reset");

    // traffic waits until N0 is written and RUN is set again
    beats_before = out_beats;
    release_matrices(params[PAR_PHASE + 4]);
    wait_matrices(params[PAR_PHASE + 4]);
    release_blocks(params[PAR_PHASE + 5]);
    wait_blocks_in(params[PAR_PHASE + 5]);
    repeat (1000) @(posedge clk);
    check_reg(REG_STATUS, (params[PAR_PHASE + 5] - params[PAR_PHASE + 3]) << 8, "STATUS with RUN clear after core reset");
    configure(params[PAR_EXTRA + 4], params[PAR_EXTRA + 5]);
    repeat (1500) @(posedge clk);
    if (out_beats != beats_before)
      error("llr_axis gave a beat before RUN was set after the core reset");
    check_reg(REG_STATUS, (params[PAR_PHASE + 5] - params[PAR_PHASE + 3]) << 8, "STATUS after N0 is written with RUN clear");
    run_tile();
    finish_phase(2);
  endtask

  // a core reset cuts a matrix and a block, and their sources go on with the rest
  task automatic test_cut_stream();
    start_tile();
    backpressure = 0;
    run_phase(0);

    u_h_source.beat_limit = u_h_source.first[u_h_source.group] + params[PAR_SPECIAL];
    u_y_source.beat_limit = u_y_source.first[u_y_source.group] + params[PAR_SPECIAL + 1];
    release_matrices(params[PAR_PHASE + 2]);
    release_blocks(params[PAR_PHASE + 3]);
    while ((u_h_source.position < u_h_source.beat_limit || u_y_source.position < u_y_source.beat_limit) &&
           cycle - test_start < 100000)
      @(posedge clk);
    repeat (10) @(posedge clk);
    core_reset(40, params[PAR_PHASE], params[PAR_PHASE + 1], 1'b0);
    u_h_source.beat_limit = 1 << 30;
    u_y_source.beat_limit = 1 << 30;

    // the remainders and the next matrix and block are in, and wait for RUN
    wait_matrices(params[PAR_PHASE + 2]);
    wait_blocks_in(params[PAR_PHASE + 3]);
    repeat (300) @(posedge clk);
    if (out_packet != params[PAR_PHASE + 1] || out_beat != 0)
      error("llr_axis gave a beat before RUN was set after the core reset");
    wait_core_ready();
    check_reg(REG_STATUS, (params[PAR_PHASE + 3] - params[PAR_PHASE + 1]) << 8, "STATUS with the remainder and the next block stored");
    check_reg(REG_ERR, params[PAR_ERR + 1], "ERR after the remainders");
    configure(params[PAR_EXTRA + 2], params[PAR_EXTRA + 3]);
    run_tile();
    finish_phase(1);
  endtask

  // blocks through programs of other shapes, then with words after EQUALIZE that must not run, then through the
  // standard programs after PROG is written back
  task automatic test_programs();
    start_tile();
    backpressure = 1;
    stall_percent = 30;
    for (int phase = 0; phase < params[PAR_PHASES]; phase++) begin
      if (phase > 0)
        configure(params[PAR_EXTRA + 2 * phase], params[PAR_EXTRA + 2 * phase + 1]);
      apb_write(REG_PROG, params[PAR_SPECIAL + phase]);
      check_reg(REG_PROG, params[PAR_SPECIAL + phase], "PROG");
      run_phase(phase);
    end
  endtask

  // state that a test leaves behind, cleared before the next test of a group
  task automatic reset_bench();
    checking = 1'b0;
    backpressure = 0;
    stall_percent = 50;
    stall_left = 0;
    apb_wait_limit = 0;
    out_packet = 0;
    out_beat = 0;
    out_beats = 0;
    packets_done = 0;
    packets_since_reset = 0;
    u_h_source.release_groups = 0;
    u_y_source.release_groups = 0;
    u_h_source.gap_percent = 0;
    u_y_source.gap_percent = 0;
    u_h_source.beat_limit = 1 << 30;
    u_y_source.beat_limit = 1 << 30;
    u_h_source.resume_group = 0;
    u_y_source.resume_group = 0;
    u_h_source.flush = 1'b1;
    u_y_source.flush = 1'b1;
    repeat (2) @(posedge clk);
    u_h_source.flush = 1'b0;
    u_y_source.flush = 1'b0;
    test_start = cycle;
  endtask

  // a run is one test, or a group of tests one after the other, each from power-up
  task automatic run_test();
    case (test)
      "workload": test_workload();
      "mrc", "sic", "modulations", "malformed", "states", "exponents": test_phases();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "hupdate": test_hupdate();
      "registers": test_registers();
      "order": test_order();
      "wb_twice": test_wb_twice();
      "short_core_reset": test_short_core_reset();
      "apb_reset_cancel": test_apb_reset_cancel();
      "run_gate": test_run_gate();
      "cut_stream": test_cut_stream();
      "programs": test_programs();
      default: error($sformatf("no test named %s", test));
    endcase
    check_all_out();
  endtask

  initial begin
    string run;
    string group [$];
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", run))
      run = "workload";
    case (run)
      "requests": group = '{"hupdate", "wb_twice", "order", "run_gate"};
      "registers": group = '{"registers", "programs"};
      "resets": group = '{"core_reset", "apb_reset", "short_core_reset", "apb_reset_cancel", "cut_stream"};
      default: group = '{run};
    endcase
    foreach (group[i]) begin
      test = group[i];
      if (i > 0)
        reset_bench();
      run_test();
      if (group.size() > 1)
        $display("%s: done at cycle %0d with %0d errors so far", test, cycle, errors);
    end
    test = run;
    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("%s: %0d packets, %0d LLR beats checked", test, packets_done, out_beats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL %s: watchdog at %0t, %0d packets out", test, $realtime, packets_done);
    $finish;
  end

endmodule
