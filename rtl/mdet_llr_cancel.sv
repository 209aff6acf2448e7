module mdet_llr_cancel (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  input  logic [31:0]  r,
  input  logic [1:0]   stage,
  input  logic [1:0]   mod,
  input  logic         slot,
  input  logic [4:0]   vector,
  input  logic         last,
  input  logic [191:0] bcoef,
  input  logic         ring_write,
  input  logic [1:0]   ring_stage,
  input  logic [7:0]   ring_data,
  output logic         z_valid,
  output logic [18:0]  z_i,
  output logic [18:0]  z_q,
  output logic [1:0]   z_stage,
  output logic         z_slot,
  output logic [4:0]   z_vector,
  output logic         z_last
);

  // decision store: one record a vector, stages 0 to 2 in bytes
  logic        ring_clk;
  logic [23:0] ring [32];
  logic [23:0] ring_head;
  logic [2:0]  pending;

  mdet_clock_gate u_ring_gate (
    .clk(clk),
    .en(ring_write | rst),
    .test_en(test_en),
    .gclk(ring_clk)
  );

  always_comb begin
    ring_head = ring[0];
    case (ring_stage)
      2'd0: ring_head[7:0] = ring_data;
      2'd1: ring_head[15:8] = ring_data;
      2'd2: ring_head[23:16] = ring_data;
      default: ring_head = ring[0];
    endcase
  end

  // the head is the oldest vector still in flight, so a new vector reads past the pending ones
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 31; i++) begin
      ring[i] <= ring[i + 1];
    end
    ring[31] <= ring_head;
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
  logic [1:0]  a_mod;
  logic        a_slot;
  logic [4:0]  a_vector;
  logic        a_last;
  logic [23:0] a_record;
  logic        a_include;
  logic [31:0] a_coef;
  logic [7:0]  a_point;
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
  logic [31:0] coef_selected;
  logic [7:0]  point_selected;
  logic [4:0]  point_i;
  logic [4:0]  point_q;
  logic [21:0] coef_i;
  logic [21:0] coef_q;
  logic [21:0] wide_point_i;
  logic [21:0] wide_point_q;
  logic [21:0] term_i;
  logic [21:0] term_q;
  logic [22:0] acc_i_next;
  logic [22:0] acc_q_next;

  always_comb begin
    case (a_stage)
      2'd2: coef_slot = 3'd1 + {1'b0, a_count};
      2'd3: coef_slot = (a_count == 2'd3) ? 3'd5 : 3'd3 + {1'b0, a_count};
      default: coef_slot = {1'b0, a_count};
    endcase
  end

  always_comb begin
    case (coef_slot)
      3'd0: coef_selected = bcoef[31:0];
      3'd1: coef_selected = bcoef[63:32];
      3'd2: coef_selected = bcoef[95:64];
      3'd3: coef_selected = bcoef[127:96];
      3'd4: coef_selected = bcoef[159:128];
      default: coef_selected = bcoef[191:160];
    endcase
    case (a_count)
      2'd0: point_selected = a_record[7:0];
      2'd1: point_selected = a_record[15:8];
      2'd2: point_selected = a_record[23:16];
      default: point_selected = 8'd0;
    endcase
  end

  assign point_i = a_point[3] ? -{1'b0, a_point[2:0], 1'b1} : {1'b0, a_point[2:0], 1'b1};
  assign point_q = a_point[7] ? -{1'b0, a_point[6:4], 1'b1} : {1'b0, a_point[6:4], 1'b1};
  assign coef_i = {{6{a_coef[15]}}, a_coef[15:0]};
  assign coef_q = {{6{a_coef[31]}}, a_coef[31:16]};
  assign wide_point_i = {{17{point_i[4]}}, point_i};
  assign wide_point_q = {{17{point_q[4]}}, point_q};
  assign term_i = coef_i * wide_point_i - coef_q * wide_point_q;
  assign term_q = coef_i * wide_point_q + coef_q * wide_point_i;
  assign acc_i_next = a_include ? a_acc_i + {term_i[21], term_i} : a_acc_i;
  assign acc_q_next = a_include ? a_acc_q + {term_q[21], term_q} : a_acc_q;

  always_ff @(posedge gclk) begin
    if (start) begin
      a_r <= r;
      a_stage <= stage;
      a_mod <= mod;
      a_slot <= slot;
      a_vector <= vector;
      a_last <= last;
      a_record <= ring[{2'd0, pending}];
      a_acc_i <= 23'd0;
      a_acc_q <= 23'd0;
      a_include <= 1'b0;
    end else if (a_valid) begin
      a_acc_i <= acc_i_next;
      a_acc_q <= acc_q_next;
      a_include <= ({1'b0, a_count} < {1'b0, a_stage}) && (a_count != 2'd3);
      a_coef <= coef_selected;
      a_point <= point_selected;
    end
  end

  // times d, one multiplier for I then Q
  logic        handover;
  logic [5:0]  phase;
  logic [22:0] b_acc_q;
  logic [31:0] b_r;
  logic [1:0]  b_stage;
  logic [1:0]  b_mod;
  logic        b_slot;
  logic [4:0]  b_vector;
  logic        b_last;

  assign handover = a_valid && a_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 6'd0;
    end else begin
      phase <= {phase[4:0], handover};
    end
  end

  always_ff @(posedge gclk) begin
    if (handover) begin
      b_acc_q <= acc_q_next;
      b_r <= a_r;
      b_stage <= a_stage;
      b_mod <= a_mod;
      b_slot <= a_slot;
      b_vector <= a_vector;
      b_last <= a_last;
    end
  end

  logic [11:0] d_scaled;
  logic [11:0] m_scale;
  logic [22:0] operand;
  logic [26:0] wide_operand;
  logic [26:0] m_part [3];
  logic [30:0] m_sum;
  logic [26:0] m_high;
  logic [34:0] m_product;

  always_comb begin
    case (a_mod)
      2'd0: d_scaled = 12'd2896;
      2'd1: d_scaled = 12'd2591;
      2'd2: d_scaled = 12'd2528;
      default: d_scaled = 12'd2513;
    endcase
  end

  // the operand register takes I at the handover and Q a cycle later
  always_ff @(posedge gclk) begin
    if (handover) begin
      operand <= acc_i_next;
      m_scale <= d_scaled;
    end else if (phase[0]) begin
      operand <= b_acc_q;
    end
  end

  assign wide_operand = {{4{operand[22]}}, operand};

  always_ff @(posedge gclk) begin
    m_part[0] <= wide_operand * {23'd0, m_scale[3:0]};
    m_part[1] <= wide_operand * {23'd0, m_scale[7:4]};
    m_part[2] <= wide_operand * {23'd0, m_scale[11:8]};
    m_sum <= {{4{m_part[0][26]}}, m_part[0]} + {m_part[1], 4'd0};
    m_high <= m_part[2];
    m_product <= {{4{m_sum[30]}}, m_sum} + {m_high, 8'd0};
  end

  // round to 2^-14, subtract from 8 r', saturate
  logic [34:0] rounded;
  logic [26:0] correction;
  logic [26:0] c_i;
  logic [26:0] c_q;
  logic [31:0] c_r;
  logic [35:0] difference;
  logic [18:0] z_next;

  assign rounded = m_product + (35'd256 << b_mod);
  assign correction = 27'($signed(rounded) >>> (4'd9 + {2'd0, b_mod}));

  always_ff @(posedge gclk) begin
    if (phase[3]) begin
      c_i <= correction;
      c_r <= b_r;
      z_stage <= b_stage;
      z_slot <= b_slot;
      z_vector <= b_vector;
      z_last <= b_last;
    end
    if (phase[4]) begin
      c_q <= correction;
    end
  end

  assign difference = phase[4] ? {{17{c_r[15]}}, c_r[15:0], 3'd0} - {{9{c_i[26]}}, c_i} : {{17{c_r[31]}}, c_r[31:16], 3'd0} - {{9{c_q[26]}}, c_q};

  always_comb begin
    if (difference[35:18] != {18{difference[18]}}) begin
      z_next = difference[35] ? 19'h40000 : 19'h3FFFF;
    end else begin
      z_next = difference[18:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (phase[4]) begin
      z_i <= z_next;
    end
    if (phase[5]) begin
      z_q <= z_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= phase[5];
    end
  end

  // vectors at least four cycles apart
  assert property (@(posedge clk) disable iff (rst) start |-> !a_valid || a_count == 2'd3);
  assert property (@(posedge clk) disable iff (rst) start |-> pending < 3'd4);

endmodule
