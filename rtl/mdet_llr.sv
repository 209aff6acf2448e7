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
  logic [1:0] slot_valid;
  logic       gclk;

  mdet_clock_gate u_gate (
    .clk(clk),
    .en(rst | blk_start | (|slot_valid)),
    .test_en(test_en),
    .gclk(gclk)
  );

  // two block slots, taken in order at blk_start and freed at lb_done
  logic [1:0]  slot_zero;
  logic [1:0]  slot_sic;
  logic [1:0]  slot_received;
  logic [1:0]  slot_cancelled;
  logic [1:0]  slot_mod [2];
  logic [2:0]  slot_shift [2];
  logic [7:0]  slot_order [2];
  logic [55:0] slot_gains [2];
  logic        head;
  logic        tail;
  logic [1:0]  held;
  logic [1:0]  queued;
  logic        pop;
  logic        in_slot;
  logic        input_done;
  logic        final_word;
  logic        z_valid;
  logic        z_last;
  logic        z_slot;
  logic        sic_open;
  logic [8:0]  stage_valid;
  logic [8:0]  stage_last;

  assign in_slot = (slot_valid[head] && !slot_received[head]) ? head : ~head;
  assign final_word = stage_valid[8] && stage_last[8];
  assign pop = final_word || (slot_valid[head] && slot_zero[head]);
  assign sic_open = |(slot_valid & slot_sic & ~slot_cancelled);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      slot_zero <= 2'b00;
      slot_sic <= 2'b00;
      slot_received <= 2'b00;
      slot_cancelled <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      held <= 2'd0;
      queued <= 2'd0;
    end else begin
      if (blk_start) begin
        slot_valid[tail] <= 1'b1;
        slot_zero[tail] <= blk_zero;
        slot_sic[tail] <= !blk_zero && blk_mode == 2'd2;
        slot_received[tail] <= blk_zero;
        slot_cancelled[tail] <= blk_zero || blk_mode != 2'd2;
        tail <= ~tail;
      end
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= ~head;
      end
      if (input_done) begin
        slot_received[in_slot] <= 1'b1;
      end
      if (z_valid && z_last) begin
        slot_cancelled[z_slot] <= 1'b1;
      end
      held <= held + 2'(blk_start) - 2'(pop);
      queued <= queued + 2'(pop) - 2'(ev_blocks_done);
    end
  end

  always_ff @(posedge gclk) begin
    if (blk_start) begin
      slot_mod[tail] <= blk_mod;
      slot_shift[tail] <= llr_shift;
      slot_order[tail] <= order;
      slot_gains[tail] <= gains;
    end
  end

  // the output unit holds three packets, and every held block will need one
  assign llr_ready = (held != 2'd2) && ({1'b0, held} + {1'b0, queued} < 3'd3) && !sic_open && lb_ready;
  assign llr_busy = |slot_valid;

  // lb_done comes with the block's last word
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_done <= 1'b0;
    end else begin
      lb_done <= pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      lb_mod <= slot_mod[head];
      lb_zero <= slot_zero[head];
    end
  end

  // vector and pass count of the incoming block
  logic [4:0] in_vector;
  logic [1:0] in_pass;
  logic       in_sic;

  assign in_sic = slot_sic[in_slot];
  assign input_done = sym_valid && in_vector == 5'd31 && (!in_sic || in_pass == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_vector <= 5'd0;
      in_pass <= 2'd0;
    end else if (sym_valid) begin
      in_vector <= in_vector + 5'd1;
      if (in_vector == 5'd31) begin
        in_pass <= input_done ? 2'd0 : in_pass + 2'd1;
      end
    end
  end

  // linear vectors: row 0 goes straight on, rows 1 to 3 wait in the symbol buffer
  logic        linear_start;
  logic        read_active;
  logic [1:0]  read_row;
  logic [95:0] read_buffer;
  logic        read_slot;
  logic [4:0]  read_vector;
  logic        read_final;

  assign linear_start = sym_valid && !in_sic;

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
      read_slot <= in_slot;
      read_vector <= in_vector;
      read_final <= input_done;
    end
  end

  // ordered SIC: cancellation and slicing of row m in pass m
  logic [18:0] z_i;
  logic [18:0] z_q;
  logic [1:0]  z_stage;
  logic [4:0]  z_vector;
  logic        ring_write;
  logic [1:0]  ring_stage;
  logic [7:0]  ring_data;

  mdet_llr_cancel u_cancel (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .test_en(test_en),
    .start(sym_valid && in_sic),
    .r(sym_data[32*in_pass +: 32]),
    .stage(in_pass),
    .mod(slot_mod[in_slot]),
    .slot(in_slot),
    .vector(in_vector),
    .last(input_done),
    .bcoef(bcoef),
    .ring_write(ring_write),
    .ring_stage(ring_stage),
    .ring_data(ring_data),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .z_stage(z_stage),
    .z_slot(z_slot),
    .z_vector(z_vector),
    .z_last(z_last)
  );

  // stage 0: one symbol a cycle from the buffer or the cancellation
  logic        select_slot;
  logic [1:0]  select_row;
  logic [31:0] select_linear;
  logic        select_sic;
  logic [4:0]  select_vector;
  logic        select_last;

  always_comb begin
    select_slot = in_slot;
    select_row = 2'd0;
    select_linear = sym_data[31:0];
    select_sic = 1'b0;
    select_vector = in_vector;
    select_last = 1'b0;
    if (read_active) begin
      select_slot = read_slot;
      select_row = read_row;
      case (read_row)
        2'd1: select_linear = read_buffer[31:0];
        2'd2: select_linear = read_buffer[63:32];
        default: select_linear = read_buffer[95:64];
      endcase
      select_vector = read_vector;
      select_last = read_final && read_row == 2'd3;
    end else if (z_valid) begin
      select_slot = z_slot;
      select_row = z_stage;
      select_sic = 1'b1;
      select_vector = z_vector;
      select_last = z_last;
    end
  end

  logic [18:0] s0_x_i;
  logic [18:0] s0_x_q;
  logic        s0_sic;
  logic [1:0]  s0_stage;
  logic [1:0]  stage_mod [9];
  logic [1:0]  stage_stream [9];
  logic [4:0]  stage_vector [9];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 9'd0;
    end else begin
      stage_valid <= {stage_valid[7:0], linear_start || read_active || z_valid};
    end
  end

  always_ff @(posedge gclk) begin
    s0_x_i <= select_sic ? z_i : {select_linear[15:0], 3'd0};
    s0_x_q <= select_sic ? z_q : {select_linear[31:16], 3'd0};
    s0_sic <= select_sic;
    s0_stage <= select_row;
    stage_mod[0] <= slot_mod[select_slot];
    stage_stream[0] <= slot_order[select_slot][2*select_row +: 2];
    stage_vector[0] <= select_vector;
    stage_last[0] <= select_last;
    for (int i = 1; i < 9; i++) begin
      stage_mod[i] <= stage_mod[i - 1];
      stage_stream[i] <= stage_stream[i - 1];
      stage_vector[i] <= stage_vector[i - 1];
      stage_last[i] <= stage_last[i - 1];
    end
  end

  // gain scaling
  logic [12:0] s3_k_mant;
  logic [4:0]  s5_shift;
  logic [12:0] s6_grid;

  mdet_llr_gain u_gain (
    .clk(gclk),
    .gain(slot_gains[select_slot][14*select_row +: 14]),
    .mod(slot_mod[select_slot]),
    .llr_shift(slot_shift[select_slot]),
    .s3_k_mant(s3_k_mant),
    .s5_shift(s5_shift),
    .s6_grid(s6_grid)
  );

  // slicing and distance terms for I and Q
  logic        s2_negative_i;
  logic        s2_negative_q;
  logic [2:0]  s2_index_i;
  logic [2:0]  s2_index_q;
  logic [13:0] s6_eta_down [2];
  logic [13:0] s6_eta_up [2];
  logic [15:0] s6_n [2];
  logic [19:0] s6_pairs [2];
  logic [3:0]  s6_down [2];
  logic [3:0]  s6_hard [2];

  mdet_llr_dim u_dim_i (
    .clk(gclk),
    .s0_x(s0_x_i),
    .s1_mod(stage_mod[1]),
    .s2_mod(stage_mod[2]),
    .s3_k_mant(s3_k_mant),
    .s5_shift(s5_shift),
    .s5_mod(stage_mod[5]),
    .s2_negative(s2_negative_i),
    .s2_index(s2_index_i),
    .s6_eta_down(s6_eta_down[0]),
    .s6_eta_up(s6_eta_up[0]),
    .s6_n(s6_n[0]),
    .s6_pairs(s6_pairs[0]),
    .s6_down(s6_down[0]),
    .s6_hard(s6_hard[0])
  );

  mdet_llr_dim u_dim_q (
    .clk(gclk),
    .s0_x(s0_x_q),
    .s1_mod(stage_mod[1]),
    .s2_mod(stage_mod[2]),
    .s3_k_mant(s3_k_mant),
    .s5_shift(s5_shift),
    .s5_mod(stage_mod[5]),
    .s2_negative(s2_negative_q),
    .s2_index(s2_index_q),
    .s6_eta_down(s6_eta_down[1]),
    .s6_eta_up(s6_eta_up[1]),
    .s6_n(s6_n[1]),
    .s6_pairs(s6_pairs[1]),
    .s6_down(s6_down[1]),
    .s6_hard(s6_hard[1])
  );

  // SIC decisions go back to the store at stage 2
  logic        s1_sic;
  logic        s2_sic;
  logic [1:0]  s1_stage;
  logic [1:0]  s2_stage;

  always_ff @(posedge gclk) begin
    s1_sic <= s0_sic;
    s2_sic <= s1_sic;
    s1_stage <= s0_stage;
    s2_stage <= s1_stage;
  end

  assign ring_write = stage_valid[2] && s2_sic;
  assign ring_stage = s2_stage;
  assign ring_data = {s2_negative_q, s2_index_q, s2_negative_i, s2_index_i};

  // one lane for each bit of each dimension
  logic [31:0] s8_llr [2];

  for (genvar d = 0; d < 2; d++) begin : g_dim
    for (genvar j = 0; j < 4; j++) begin : g_bit
      mdet_llr_bit #(
        .N_WIDTH(4 - j)
      ) u_bit (
        .clk(gclk),
        .s6_eta_down(s6_eta_down[d]),
        .s6_eta_up(s6_eta_up[d]),
        .s6_gain(s6_grid),
        .s6_n(s6_n[d][4*j +: 4-j]),
        .s6_pairs(s6_pairs[d][5*j +: 5]),
        .s6_down(s6_down[d][j]),
        .s6_hard(s6_hard[d][j]),
        .s8_llr(s8_llr[d][8*j +: 8])
      );
    end
  end

  // stream packing and buffer writes
  mdet_llr_pack u_pack (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .s8_valid(stage_valid[8]),
    .s8_mod(stage_mod[8]),
    .s8_stream(stage_stream[8]),
    .s8_vector(stage_vector[8]),
    .s8_llr_i(s8_llr[0]),
    .s8_llr_q(s8_llr[1]),
    .lb_we(lb_we),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata)
  );

  // handshake rules of the neighbours
  assert property (@(posedge clk) disable iff (rst) blk_start |-> llr_ready);
  assert property (@(posedge clk) disable iff (rst) sym_valid |-> slot_valid[in_slot] && !slot_received[in_slot] && !slot_zero[in_slot]);
  assert property (@(posedge clk) disable iff (rst) sym_valid |-> sym_last == (in_vector == 5'd31));
  assert property (@(posedge clk) disable iff (rst) sym_valid && in_sic |-> sym_pass == in_pass);
  assert property (@(posedge clk) disable iff (rst) linear_start |-> !read_active && !z_valid);
  assert property (@(posedge clk) disable iff (rst) read_active |-> !z_valid);
  assert property (@(posedge clk) disable iff (rst) final_word |-> slot_valid[head] && !slot_zero[head]);
  assert property (@(posedge clk) disable iff (rst) ev_blocks_done |-> queued != 2'd0);

endmodule
