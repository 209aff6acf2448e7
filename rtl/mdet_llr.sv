module mdet_llr (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         blk_start,
  input  logic         blk_zero,
  input  logic [1:0]   blk_mode,
  input  logic [1:0]   blk_mod,
  input  logic [2:0]   llr_shift,
  input  logic [55:0]  gains,
  input  logic [7:0]   order,
  input  logic [191:0] bcoef,
  output logic         llr_ready,
  output logic         llr_busy,
  input  logic         sym_valid,
  input  logic [127:0] sym_data,
  input  logic         sym_last,
  input  logic [1:0]   sym_pass,
  input  logic         lb_ready,
  output logic         lb_we,
  output logic [6:0]   lb_addr,
  output logic [63:0]  lb_wdata,
  output logic         lb_done,
  output logic [1:0]   lb_mod,
  output logic         lb_zero,
  input  logic         ev_blocks_done
);

  // unit clock, running while a block is held
  logic busy;
  logic gclk;

  mdet_clock_gate u_gate (
    .clk(clk),
    .en(rst | blk_start | busy),
    .test_en(test_en),
    .gclk(gclk)
  );

  // one block at a time, from blk_start to lb_done
  logic        block_zero;
  logic        block_sic;
  logic [1:0]  block_mod;
  logic [2:0]  block_shift;
  logic [7:0]  block_order;
  logic [55:0] block_gains;
  logic [1:0]  queued;
  logic        final_word;
  logic        pop;

  assign pop = final_word || (busy && block_zero);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      queued <= 2'd0;
      lb_done <= 1'b0;
    end else begin
      if (blk_start) begin
        busy <= 1'b1;
      end else if (pop) begin
        busy <= 1'b0;
      end
      queued <= queued + 2'(pop) - 2'(ev_blocks_done);
      lb_done <= pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (blk_start) begin
      block_zero <= blk_zero;
      block_sic <= blk_mode == 2'd2;
      block_mod <= blk_mod;
      block_shift <= llr_shift;
      block_order <= order;
      block_gains <= gains;
    end
  end

  // the output unit holds three packets
  assign llr_ready = !busy && queued != 2'd3 && lb_ready;
  assign llr_busy = busy;
  assign lb_mod = block_mod;
  assign lb_zero = block_zero;

  // linear vectors: row 0 goes straight on, rows 1 to 3 wait in the symbol buffer
  logic        linear_start;
  logic        read_active;
  logic [1:0]  read_row;
  logic [95:0] read_buffer;

  assign linear_start = sym_valid && !block_sic;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_row <= 2'd0;
    end else if (linear_start) begin
      read_active <= 1'b1;
      read_row <= 2'd1;
    end else if (read_active) begin
      read_active <= read_row != 2'd3;
      read_row <= read_row + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (linear_start) begin
      read_buffer <= sym_data[127:32];
    end
  end

  // ordered SIC: cancellation and slicing of row m in pass m
  logic        z_valid;
  logic [18:0] z_i;
  logic [18:0] z_q;
  logic [1:0]  z_stage;
  logic        ring_write;
  logic [7:0]  ring_data;
  logic [1:0]  stage_row [6];
  logic        s1_sic;

  mdet_llr_cancel u_cancel (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .test_en(test_en),
    .start(sym_valid && block_sic),
    .r(sym_data[32*sym_pass +: 32]),
    .stage(sym_pass),
    .mod(block_mod),
    .bcoef(bcoef),
    .ring_write(ring_write),
    .ring_stage(stage_row[1]),
    .ring_data(ring_data),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .z_stage(z_stage)
  );

  // stage 0: one symbol a cycle from the buffer or the cancellation, folded
  logic [1:0]  select_row;
  logic [18:0] select_i;
  logic [18:0] select_q;
  logic        select_sic;
  logic [5:0]  stage_valid;
  logic        s0_sic;
  logic        s0_negative_i;
  logic        s0_negative_q;
  logic [18:0] s0_magnitude_i;
  logic [18:0] s0_magnitude_q;

  always_comb begin
    select_row = 2'd0;
    select_i = {sym_data[15:0], 3'd0};
    select_q = {sym_data[31:16], 3'd0};
    select_sic = 1'b0;
    if (read_active) begin
      select_row = read_row;
      case (read_row)
        2'd1: {select_q, select_i} = {read_buffer[31:16], 3'd0, read_buffer[15:0], 3'd0};
        2'd2: {select_q, select_i} = {read_buffer[63:48], 3'd0, read_buffer[47:32], 3'd0};
        default: {select_q, select_i} = {read_buffer[95:80], 3'd0, read_buffer[79:64], 3'd0};
      endcase
    end else if (z_valid) begin
      select_row = z_stage;
      select_i = z_i;
      select_q = z_q;
      select_sic = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[4:0], linear_start || read_active || z_valid};
    end
  end

  always_ff @(posedge gclk) begin
    s0_sic <= select_sic;
    s1_sic <= s0_sic;
    s0_negative_i <= select_i[18];
    s0_negative_q <= select_q[18];
    s0_magnitude_i <= select_i[18] ? -select_i : select_i;
    s0_magnitude_q <= select_q[18] ? -select_q : select_q;
    stage_row[0] <= select_row;
    for (int i = 1; i < 6; i++) begin
      stage_row[i] <= stage_row[i - 1];
    end
  end

  // gain scaling
  logic [12:0] s2_k_mant;
  logic [4:0]  s3_shift;
  logic [12:0] s4_grid;

  mdet_llr_gain u_gain (
    .clk(gclk),
    .gains(block_gains),
    .mod(block_mod),
    .llr_shift(block_shift),
    .s1_row(stage_row[1]),
    .s2_row(stage_row[2]),
    .s3_row(stage_row[3]),
    .s2_k_mant(s2_k_mant),
    .s3_shift(s3_shift),
    .s4_grid(s4_grid)
  );

  // slicing, distances and LLRs of I and Q
  logic       s1_negative_i;
  logic       s1_negative_q;
  logic [2:0] s1_index_i;
  logic [2:0] s1_index_q;
  logic [31:0] s5_llr_i;
  logic [31:0] s5_llr_q;

  mdet_llr_dim u_dim_i (
    .clk(gclk),
    .mod(block_mod),
    .s0_negative(s0_negative_i),
    .s0_magnitude(s0_magnitude_i),
    .s2_k_mant(s2_k_mant),
    .s3_shift(s3_shift),
    .s4_grid(s4_grid),
    .s1_negative(s1_negative_i),
    .s1_index(s1_index_i),
    .s5_llr(s5_llr_i)
  );

  mdet_llr_dim u_dim_q (
    .clk(gclk),
    .mod(block_mod),
    .s0_negative(s0_negative_q),
    .s0_magnitude(s0_magnitude_q),
    .s2_k_mant(s2_k_mant),
    .s3_shift(s3_shift),
    .s4_grid(s4_grid),
    .s1_negative(s1_negative_q),
    .s1_index(s1_index_q),
    .s5_llr(s5_llr_q)
  );

  // SIC decisions go back to the store at stage 1
  assign ring_write = stage_valid[1] && s1_sic;
  assign ring_data = {s1_negative_q, s1_index_q, s1_negative_i, s1_index_i};

  // stream packing and buffer writes
  mdet_llr_pack u_pack (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .mod(block_mod),
    .sic(block_sic),
    .order(block_order),
    .s5_valid(stage_valid[5]),
    .s5_row(stage_row[5]),
    .s5_llr_i(s5_llr_i),
    .s5_llr_q(s5_llr_q),
    .s5_final(final_word),
    .lb_we(lb_we),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata)
  );

  // vector and pass count, for the checks below
  logic [4:0] in_vector;
  logic [1:0] in_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_vector <= 5'd0;
      in_pass <= 2'd0;
    end else if (sym_valid) begin
      in_vector <= in_vector + 5'd1;
      if (in_vector == 5'd31) begin
        in_pass <= (!block_sic || in_pass == 2'd3) ? 2'd0 : in_pass + 2'd1;
      end
    end
  end

  // handshake rules of the neighbours
  assert property (@(posedge clk) disable iff (rst) blk_start |-> llr_ready);
  assert property (@(posedge clk) disable iff (rst) sym_valid |-> busy && !block_zero && !blk_start);
  assert property (@(posedge clk) disable iff (rst) sym_valid |-> sym_last == (in_vector == 5'd31));
  assert property (@(posedge clk) disable iff (rst) sym_valid && block_sic |-> sym_pass == in_pass);
  assert property (@(posedge clk) disable iff (rst) linear_start |-> !read_active && !z_valid);
  assert property (@(posedge clk) disable iff (rst) read_active |-> !z_valid);
  assert property (@(posedge clk) disable iff (rst) final_word |-> busy && !block_zero);
  assert property (@(posedge clk) disable iff (rst) ev_blocks_done |-> queued != 2'd0);

endmodule
