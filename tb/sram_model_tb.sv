`timescale 1ns/1ps

module sram_model_tb;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // read data expected one cycle after each read
  logic large_pending = 1'b0;
  logic small_pending = 1'b0;
  logic [63:0] large_want;
  logic [63:0] small_want;
  logic [63:0] large_stored;
  logic [63:0] small_stored;

  // large macro
  logic [7:0] large_addr;
  logic large_ce;
  logic large_we;
  logic [63:0] large_wdata;
  logic [63:0] large_rdata;
  logic [63:0] large_expect [256];

  fakeram_256x64 u_large (
    .clk(clk),
    .ce_in(large_ce),
    .we_in(large_we),
    .addr_in(large_addr),
    .wd_in(large_wdata),
    .rd_out(large_rdata)
  );

  // small macro
  logic [6:0] small_addr;
  logic small_ce;
  logic small_we;
  logic [63:0] small_wdata;
  logic [63:0] small_rdata;
  logic [63:0] small_expect [128];

  fakeram7_128x64 u_small (
    .clk(clk),
    .ce_in(small_ce),
    .we_in(small_we),
    .addr_in(small_addr),
    .wd_in(small_wdata),
    .rd_out(small_rdata)
  );

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0t: %s", $time, what);
  endtask

  task automatic idle();
    large_ce <= 1'b0;
    large_we <= 1'b0;
    small_ce <= 1'b0;
    small_we <= 1'b0;
  endtask

  task automatic large_write(logic [7:0] addr, logic [63:0] data);
    large_ce <= 1'b1;
    large_we <= 1'b1;
    large_addr <= addr;
    large_wdata <= data;
    large_expect[addr] = data;
  endtask

  task automatic small_write(logic [6:0] addr, logic [63:0] data);
    small_ce <= 1'b1;
    small_we <= 1'b1;
    small_addr <= addr;
    small_wdata <= data;
    small_expect[addr] = data;
  endtask

  task automatic large_read(logic [7:0] addr);
    large_ce <= 1'b1;
    large_we <= 1'b0;
    large_addr <= addr;
    large_wdata <= random_word();
    large_stored <= large_expect[addr];
  endtask

  task automatic small_read(logic [6:0] addr);
    small_ce <= 1'b1;
    small_we <= 1'b0;
    small_addr <= addr;
    small_wdata <= random_word();
    small_stored <= small_expect[addr];
  endtask

  // read check

  always @(posedge clk) begin
    if (large_pending) begin
      checks++;
      if (large_rdata !== large_want)
        fail($sformatf("fakeram_256x64 read %h, expected %h", large_rdata, large_want));
    end
    if (small_pending) begin
      checks++;
      if (small_rdata !== small_want)
        fail($sformatf("fakeram7_128x64 read %h, expected %h", small_rdata, small_want));
    end
    large_pending <= large_ce && !large_we;
    small_pending <= small_ce && !small_we;
    large_want <= large_stored;
    small_want <= small_stored;
  end

  // the read data must not follow the address between edges
  task automatic check_registered_output();
    logic [63:0] large_held;
    logic [63:0] small_held;
    @(posedge clk);
    large_read(8'd17);
    small_read(7'd17);
    @(posedge clk);
    idle();
    #0.2;
    large_held = large_rdata;
    small_held = small_rdata;
    large_addr = 8'd18;
    small_addr = 7'd18;
    #0.2;
    checks++;
    if (large_rdata !== large_held)
      fail("fakeram_256x64 read data changed with the address before the clock edge");
    if (small_rdata !== small_held)
      fail("fakeram7_128x64 read data changed with the address before the clock edge");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    idle();
    large_addr <= '0;
    small_addr <= '0;
    large_wdata <= '0;
    small_wdata <= '0;

    // fill every word
    for (int a = 0; a < 256; a++) begin
      @(posedge clk);
      large_write(a[7:0], random_word());
      if (a < 128)
        small_write(a[6:0], random_word());
      else
        small_ce <= 1'b0;
    end

    // read every word back
    for (int a = 0; a < 256; a++) begin
      @(posedge clk);
      large_read(a[7:0]);
      if (a < 128)
        small_read(a[6:0]);
      else
        small_ce <= 1'b0;
    end

    // overwrite with the complement, then with zero, and read back
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        @(posedge clk);
        large_write(a[7:0], pass == 0 ? ~large_expect[a] : 64'h0);
        if (a < 128)
          small_write(a[6:0], pass == 0 ? ~small_expect[a] : 64'h0);
        else
          small_ce <= 1'b0;
      end
      for (int a = 0; a < 256; a++) begin
        @(posedge clk);
        large_read(a[7:0]);
        if (a < 128)
          small_read(a[6:0]);
        else
          small_ce <= 1'b0;
      end
    end

    // write then read the same word in the next cycle
    for (int i = 0; i < 64; i++) begin
      logic [7:0] a;
      a = 8'($urandom_range(255));
      @(posedge clk);
      large_write(a, random_word());
      small_write(a[6:0], random_word());
      @(posedge clk);
      large_read(a);
      small_read(a[6:0]);
    end

    // random traffic, with idle cycles between
    for (int i = 0; i < 4000; i++) begin
      int kind;
      @(posedge clk);
      kind = $urandom_range(2);
      if (kind == 0)
        large_write(8'($urandom_range(255)), random_word());
      else if (kind == 1)
        large_read(8'($urandom_range(255)));
      else
        large_ce <= 1'b0;
      kind = $urandom_range(2);
      if (kind == 0)
        small_write(7'($urandom_range(127)), random_word());
      else if (kind == 1)
        small_read(7'($urandom_range(127)));
      else
        small_ce <= 1'b0;
    end

    @(posedge clk);
    idle();
    @(posedge clk);
    check_registered_output();
    repeat (3) @(posedge clk);

    if (errors == 0 && checks > 3000) begin
      $display("%0d reads checked", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d reads checked, %0d errors", checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
