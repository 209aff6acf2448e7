module mdet_llr_cancel (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  input  logic [31:0]  r,
  input  logic [1:0]   stage,
  input  logic [1:0]   mod,
  input  logic [191:0] bcoef,
  input  logic         ring_write,
  input  logic [1:0]   ring_stage,
  input  logic [7:0]   ring_data,
  output logic         z_valid,
  output logic [18:0]  z_i,
  output logic [18:0]  z_q,
  output logic [1:0]   z_stage
);

  // decision store: one record a vector, stages 0 to 2 in bytes
  logic        ring_clk;
  logic [23:0] ring [32];
  logic [23:0] ring_head;
  logic [23:0] ring_read;
  logic [2:0]  pending;

  mdet_clock_gate u_ring_gate (
    .clk(clk),
    .en(ring_write | rst),
    .test_en(test_en),
    .gclk(ring_clk)
  );

  // every shift inverts the records, because the flops have only an inverted output
  // and an inverter per bit would cost 768 cells, so a record is true at odd places
  always_comb begin
    ring_head = ~ring[0];
    case (ring_stage)
      2'd0: ring_head[7:0] = ring_data;
      2'd1: ring_head[15:8] = ring_data;
      2'd2: ring_head[23:16] = ring_data;
      default: ring_head = ~ring[0];
    endcase
  end

  // the head is the oldest vector still in flight, so a new vector reads past the pending ones
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 31; i++) begin
      ring[i] <= ~ring[i + 1];
    end
    ring[31] <= ring_head;
  end

  always_comb begin
    case (pending[1:0])
      2'd0: ring_read = ~ring[0];
      2'd1: ring_read = ring[1];
      2'd2: ring_read = ~ring[2];
      default: ring_read = ring[3];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + 3'(start) - 3'(ring_write);
    end
  end

  // accumulate b'(m, l) s_l over l < m, one term a cycle
  logic        a_valid;
  logic [1:0]  a_count;
  logic [31:0] a_r;
  logic [1:0]  a_stage;
  logic [23:0] a_record;
  logic [22:0] a_acc_i;
  logic [22:0] a_acc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_count <= 2'd0;
    end else if (start) begin
      a_valid <= 1'b1;
      a_count <= 2'd0;
    end else if (a_valid) begin
      a_valid <= (a_count != 2'd3);
      a_count <= a_count + 2'd1;
    end
  end

  logic [2:0]  coef_slot;
  logic [31:0] coef;
  logic [7:0]  point;
  logic [4:0]  point_i;
  logic [4:0]  point_q;
  logic [20:0] term_i;
  logic [20:0] term_q;
  logic        term_used;

  always_comb begin
    case (a_stage)
      2'd2: coef_slot = 3'd1 + {1'b0, a_count};
      2'd3: coef_slot = 3'd3 + {1'b0, a_count};
      default: coef_slot = {1'b0, a_count};
    endcase
  end

  always_comb begin
    case (coef_slot)
      3'd0: coef = bcoef[31:0];
      3'd1: coef = bcoef[63:32];
      3'd2: coef = bcoef[95:64];
      3'd3: coef = bcoef[127:96];
      3'd4: coef = bcoef[159:128];
      default: coef = bcoef[191:160];
    endcase
    case (a_count)
      2'd0: point = a_record[7:0];
      2'd1: point = a_record[15:8];
      default: point = a_record[23:16];
    endcase
  end

  assign term_used = a_valid && {1'b0, a_count} < {1'b0, a_stage};
  assign point_i = point[3] ? -{1'b0, point[2:0], 1'b1} : {1'b0, point[2:0], 1'b1};
  assign point_q = point[7] ? -{1'b0, point[6:4], 1'b1} : {1'b0, point[6:4], 1'b1};
  assign term_i = 21'($signed(coef[15:0]) * $signed(point_i)) - 21'($signed(coef[31:16]) * $signed(point_q));
  assign term_q = 21'($signed(coef[15:0]) * $signed(point_q)) + 21'($signed(coef[31:16]) * $signed(point_i));

  always_ff @(posedge gclk) begin
    if (start) begin
      a_r <= r;
      a_stage <= stage;
      a_record <= ring_read;
      a_acc_i <= 23'd0;
      a_acc_q <= 23'd0;
    end else if (term_used) begin
      a_acc_i <= a_acc_i + {{2{term_i[20]}}, term_i};
      a_acc_q <= a_acc_q + {{2{term_q[20]}}, term_q};
    end
  end

  // the Q half waits a cycle, because the next vector may start in the handover cycle
  logic        handover;
  logic [1:0]  phase;
  logic [22:0] b_acc_q;
  logic [15:0] b_r_q;

  assign handover = a_valid && a_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      z_valid <= 1'b0;
    end else begin
      phase <= {phase[0], handover};
      z_valid <= phase[1];
    end
  end

  always_ff @(posedge gclk) begin
    if (handover) begin
      b_acc_q <= a_acc_q;
      b_r_q <= a_r[31:16];
      z_stage <= a_stage;
    end
  end

  // 2^(3 - mod) round(d 2^(12 + mod)), so every modulation rounds at bit 12
  logic [14:0] d_aligned;

  always_comb begin
    case (mod)
      2'd0: d_aligned = 15'd23168;
      2'd1: d_aligned = 15'd10364;
      2'd2: d_aligned = 15'd5056;
      default: d_aligned = 15'd2513;
    endcase
  end

  // z' = floor((8 r' 2^12 - A d + 2^11 - 2^(3 - mod)) / 2^12), one part a cycle
  logic [22:0] operand;
  logic [15:0] received;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0] c_difference;
  logic [18:0] z_next;

  assign operand = handover ? a_acc_i : b_acc_q;
  assign received = handover ? a_r[15:0] : b_r_q;
  assign difference = {{8{received[15]}}, received, 15'd0}
                    - 39'($signed(operand) * $signed({1'b0, d_aligned}))
                    + 39'd2048 - (39'd8 >> mod);

  always_ff @(posedge gclk) begin
    if (handover || phase[0]) begin
      c_difference <= difference[38:12];
    end
  end

  always_comb begin
    if (c_difference[26:18] != {9{c_difference[18]}}) begin
      z_next = c_difference[26] ? 19'h40000 : 19'h3FFFF;
    end else begin
      z_next = c_difference[18:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (phase[0]) begin
      z_i <= z_next;
    end
    if (phase[1]) begin
      z_q <= z_next;
    end
  end

  // vectors at least four cycles apart
  assert property (@(posedge clk) disable iff (rst) start |-> !a_valid || a_count == 2'd3);
  assert property (@(posedge clk) disable iff (rst) start |-> pending < 3'd4);

endmodule
