module mdet_llr_dim (
  input  logic        clk,
  input  logic [18:0] s0_x,
  input  logic [1:0]  s1_mod,
  input  logic [1:0]  s2_mod,
  input  logic [12:0] s3_k_mant,
  input  logic [4:0]  s5_shift,
  input  logic [1:0]  s5_mod,
  output logic        s2_negative,
  output logic [2:0]  s2_index,
  output logic [13:0] s6_eta_down,
  output logic [13:0] s6_eta_up,
  output logic [15:0] s6_n,
  output logic [19:0] s6_pairs,
  output logic [3:0]  s6_down,
  output logic [3:0]  s6_hard
);

  localparam logic [13:0] ETA_MAX = 14'd8192;

  // thresholds round(2 t d 2^14), t = 0 .. M/2
  function automatic logic [14:0] threshold(input logic [1:0] mod, input logic [3:0] t);
    logic [14:0] value;
    value = 15'd0;
    case (mod)
      2'd0: begin
        if (t == 4'd1) value = 15'd23170;
      end
      2'd1: begin
        case (t)
          4'd1: value = 15'd10362;
          4'd2: value = 15'd20724;
          default: value = 15'd0;
        endcase
      end
      2'd2: begin
        case (t)
          4'd1: value = 15'd5056;
          4'd2: value = 15'd10112;
          4'd3: value = 15'd15169;
          4'd4: value = 15'd20225;
          default: value = 15'd0;
        endcase
      end
      default: begin
        case (t)
          4'd1: value = 15'd2513;
          4'd2: value = 15'd5026;
          4'd3: value = 15'd7540;
          4'd4: value = 15'd10053;
          4'd5: value = 15'd12566;
          4'd6: value = 15'd15079;
          4'd7: value = 15'd17592;
          4'd8: value = 15'd20106;
          default: value = 15'd0;
        endcase
      end
    endcase
    return value;
  endfunction

  // fold to the magnitude
  logic        s1_negative;
  logic [18:0] s1_magnitude;

  always_ff @(posedge clk) begin
    s1_negative <= s0_x[18];
    s1_magnitude <= s0_x[18] ? 19'(-s0_x) : s0_x;
  end

  // nearest point of the folded axis, as a thermometer code
  logic [6:0]  above_next;
  logic [6:0]  s2_above;
  logic [18:0] s2_magnitude;

  always_comb begin
    above_next = 7'd0;
    for (int t = 1; t < 8; t++) begin
      if (t < (1 << s1_mod) && s1_magnitude >= {4'd0, threshold(s1_mod, 4'(t))}) begin
        above_next[t-1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_negative <= s1_negative;
    s2_above <= above_next;
    s2_magnitude <= s1_magnitude;
  end

  always_comb begin
    s2_index = 3'd0;
    for (int t = 0; t < 7; t++) begin
      s2_index = s2_index + {2'd0, s2_above[t]};
    end
  end

  // distances to both edges of the decision cell
  logic [14:0] lower;
  logic [14:0] upper;
  logic        beyond;
  logic        s3_negative;
  logic [2:0]  s3_index;
  logic [18:0] s3_r_down;
  logic [14:0] s3_r_up;

  always_comb begin
    lower = 15'd0;
    upper = threshold(s2_mod, 4'd1);
    for (int t = 1; t < 8; t++) begin
      if (s2_above[t-1]) begin
        lower = threshold(s2_mod, 4'(t));
        upper = threshold(s2_mod, 4'(t + 1));
      end
    end
  end

  assign beyond = s2_magnitude >= {4'd0, upper};

  always_ff @(posedge clk) begin
    s3_negative <= s2_negative;
    s3_index <= s2_index;
    s3_r_down <= s2_magnitude - {4'd0, lower};
    s3_r_up <= beyond ? 15'd0 : upper - s2_magnitude[14:0];
  end

  // gain product in two stages, split three ways on the gain mantissa
  logic        s4_negative;
  logic [2:0]  s4_index;
  logic [23:0] s4_down_part [3];
  logic [19:0] s4_up_part [3];

  always_ff @(posedge clk) begin
    s4_negative <= s3_negative;
    s4_index <= s3_index;
    s4_down_part[0] <= {5'd0, s3_r_down} * {19'd0, s3_k_mant[4:0]};
    s4_down_part[1] <= {5'd0, s3_r_down} * {20'd0, s3_k_mant[8:5]};
    s4_down_part[2] <= {5'd0, s3_r_down} * {20'd0, s3_k_mant[12:9]};
    s4_up_part[0] <= {5'd0, s3_r_up} * {15'd0, s3_k_mant[4:0]};
    s4_up_part[1] <= {5'd0, s3_r_up} * {16'd0, s3_k_mant[8:5]};
    s4_up_part[2] <= {5'd0, s3_r_up} * {16'd0, s3_k_mant[12:9]};
  end

  logic        s5_negative;
  logic [2:0]  s5_index;
  logic [31:0] s5_down;
  logic [27:0] s5_up;

  always_ff @(posedge clk) begin
    s5_negative <= s4_negative;
    s5_index <= s4_index;
    s5_down <= {8'd0, s4_down_part[0]} + {3'd0, s4_down_part[1], 5'd0} + {s4_down_part[2][22:0], 9'd0};
    s5_up <= {8'd0, s4_up_part[0]} + {3'd0, s4_up_part[1], 5'd0} + {s4_up_part[2][18:0], 9'd0};
  end

  // scale to 2^-8 output units and clamp
  logic [31:0] down_shifted;
  logic [27:0] up_shifted;

  assign down_shifted = s5_down >> s5_shift;
  assign up_shifted = s5_up >> s5_shift;

  always_ff @(posedge clk) begin
    s6_eta_down <= (down_shifted[31:13] != 19'd0) ? ETA_MAX : down_shifted[13:0];
    s6_eta_up <= (up_shifted[27:13] != 15'd0) ? ETA_MAX : up_shifted[13:0];
  end

  // per bit: hard decision, side of the nearest opposite point, and n
  function automatic logic [5:0] bit_entry(input logic [2:0] index, input logic [1:0] position, input logic first);
    logic [2:0] low;
    logic [3:0] half;
    logic       down;
    logic       hard;
    case (position)
      2'd0: begin
        low = 3'd0;
        half = 4'd1;
        down = index[0];
        hard = first ? index[0] : ~(index[0] ^ index[1]);
      end
      2'd1: begin
        low = {2'd0, index[0]};
        half = 4'd2;
        down = index[1];
        hard = first ? index[1] : ~(index[1] ^ index[2]);
      end
      default: begin
        low = {1'b0, index[1:0]};
        half = 4'd4;
        down = index[2];
        hard = index[2];
      end
    endcase
    return {hard, down, down ? {1'b0, low} + 4'd1 : half - {1'b0, low}};
  endfunction

  logic [15:0] n_next;
  logic [3:0]  down_next;
  logic [3:0]  hard_next;

  always_comb begin
    n_next = 16'd0;
    down_next = 4'd0;
    hard_next = 4'd0;
    n_next[3:0] = {1'b0, s5_index} + 4'd1;
    down_next[0] = 1'b1;
    hard_next[0] = s5_negative;
    for (int j = 1; j < 4; j++) begin
      if (j <= int'(s5_mod)) begin
        {hard_next[j], down_next[j], n_next[4*j +: 4]} = bit_entry(s5_index, s5_mod - 2'(j), j == 1);
      end
    end
  end

  // n (n - 1) / 2, for the grid-step term
  logic [19:0] pairs_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (n_next[4*j +: 4])
        4'd2: pairs_next[5*j +: 5] = 5'd1;
        4'd3: pairs_next[5*j +: 5] = 5'd3;
        4'd4: pairs_next[5*j +: 5] = 5'd6;
        4'd5: pairs_next[5*j +: 5] = 5'd10;
        4'd6: pairs_next[5*j +: 5] = 5'd15;
        4'd7: pairs_next[5*j +: 5] = 5'd21;
        4'd8: pairs_next[5*j +: 5] = 5'd28;
        default: pairs_next[5*j +: 5] = 5'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    s6_n <= n_next;
    s6_pairs <= pairs_next;
    s6_down <= down_next;
    s6_hard <= hard_next;
  end

endmodule
