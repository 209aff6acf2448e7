module mdet_hin (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic [95:0]  h_axis_tdata,
  input  logic [15:0]  h_axis_tuser,
  input  logic         h_axis_tvalid,
  input  logic         h_axis_tlast,
  output logic         h_axis_tready,

  input  logic         hm_req,
  input  logic         hm_we,
  input  logic [7:0]   hm_index,
  input  logic [383:0] hm_wdata,
  input  logic [63:0]  gm_wdata,
  input  logic         hm_wgen,
  output logic [383:0] hm_rdata,
  output logic [63:0]  gm_rdata,
  output logic [1:0]   hm_rstate,
  output logic         hm_rgen,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [383:0] hmem_wdata,
  input  logic [383:0] hmem_rdata,
  output logic [63:0]  gmem_wdata,
  input  logic [63:0]  gmem_rdata,

  output logic [7:0]   match_index,
  input  logic [7:0]   match_waiting,

  output logic         ev_h_frame,
  output logic         ev_wb_drop
);

  localparam logic [1:0] STATE_EMPTY = 2'd0;
  localparam logic [1:0] STATE_CHANNEL = 2'd1;
  localparam logic [1:0] STATE_FILTER = 2'd2;

  // input skid buffer
  logic        ready_q;
  logic        accept;
  logic        pop;
  logic        head_load;
  logic        head_valid;
  logic        head_valid_next;
  logic [95:0] head_data;
  logic [15:0] head_user;
  logic        head_last;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [95:0] spare_data;
  logic [15:0] spare_user;
  logic        spare_last;

  assign accept = h_axis_tvalid && ready_q;
  assign h_axis_tready = ready_q;
  assign head_load = !head_valid || pop;
  assign head_valid_next = head_load ? (spare_valid || accept) : head_valid;
  assign spare_valid_next = head_load ? 1'b0 : (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q <= !spare_valid_next;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && spare_valid) begin
      head_data <= spare_data;
      head_user <= spare_user;
      head_last <= spare_last;
    end else if (head_load && accept) begin
      head_data <= h_axis_tdata;
      head_user <= h_axis_tuser;
      head_last <= h_axis_tlast;
    end
    if (accept) begin
      spare_data <= h_axis_tdata;
      spare_user <= h_axis_tuser;
      spare_last <= h_axis_tlast;
    end
  end

  // matrix assembly
  logic [1:0]   row;
  logic         discard;
  logic         complete;
  logic         write_matrix;
  logic         row_store;
  logic         frame_error;
  logic [287:0] rows;
  logic [7:0]   matrix_index;
  logic [7:0]   matrix_exponent;
  logic         rows_clk;

  logic         order_wait;

  assign complete = head_valid && !discard && row == 2'd3 && head_last;
  assign write_matrix = complete && !hm_req && !order_wait;
  assign pop = head_valid && !(complete && (hm_req || order_wait));
  assign row_store = pop && !discard && row != 2'd3 && !head_last;
  assign frame_error = pop && !discard && (row == 2'd3 ? !head_last : head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= 2'd0;
      discard <= 1'b0;
    end else if (pop) begin
      if (discard) begin
        discard <= !head_last;
      end else if (row == 2'd3) begin
        row <= 2'd0;
        discard <= !head_last;
      end else if (head_last) begin
        row <= 2'd0;
      end else begin
        row <= row + 2'd1;
      end
    end
  end

  mdet_clock_gate u_rows_gate (
    .clk(clk),
    .en(row_store || rst),
    .test_en(test_en),
    .gclk(rows_clk)
  );

  // each row is written through a constant select, because Yosys turns a select at a variable offset
  // into a part-select at a negative base, which Verilator reads as zero in the mutation netlist
  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < 3; r++) begin
      if (row_store && row == 2'(r)) begin
        rows[96*r +: 96] <= head_data;
      end
    end
    if (row_store && row == 2'd0) begin
      matrix_index <= head_user[7:0];
      matrix_exponent <= head_user[15:8];
    end
  end

  // a complete matrix waits until every block that was complete before it on its index has read that
  // index, so a block is never detected with a matrix that arrived after it
  logic       matrix_waiting;
  logic [7:0] blocks_ahead;
  logic [7:0] blocks_ahead_q;

  assign match_index = matrix_index;
  assign blocks_ahead = matrix_waiting ? (blocks_ahead_q & match_waiting) : match_waiting;
  assign order_wait = |blocks_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_waiting <= 1'b0;
      blocks_ahead_q <= 8'd0;
    end else begin
      matrix_waiting <= complete && !write_matrix;
      blocks_ahead_q <= blocks_ahead;
    end
  end

  // index state table
  logic [1:0] index_state [256];
  logic       index_gen [256];
  logic [1:0] selected_state;
  logic       selected_gen;
  logic       read;
  logic       tracked_clean;
  logic       writeback_ok;
  logic       writeback_accept;
  logic       writeback_drop;
  logic       table_clk;

  assign selected_state = index_state[hm_index];
  assign selected_gen = index_gen[hm_index];
  assign read = hm_req && !hm_we;
  assign writeback_ok = selected_state == STATE_CHANNEL && selected_gen == hm_wgen && tracked_clean;
  assign writeback_accept = hm_req && hm_we && writeback_ok;
  assign writeback_drop = hm_req && hm_we && !writeback_ok;

  mdet_clock_gate u_table_gate (
    .clk(clk),
    .en(write_matrix || hm_req || rst),
    .test_en(test_en),
    .gclk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      for (int i = 0; i < 256; i++) begin
        index_state[i] <= STATE_EMPTY;
        index_gen[i] <= 1'b0;
      end
    end else begin
      if (write_matrix) begin
        index_state[matrix_index] <= STATE_CHANNEL;
        index_gen[matrix_index] <= !index_gen[matrix_index];
      end
      if (writeback_accept) begin
        index_state[hm_index] <= STATE_FILTER;
      end
    end
  end

  // builds in flight
  // the generation bit alone misses two new matrices between a read and its write-back, so the
  // last two reads of a matrix are tracked and a matrix written to a tracked index marks it
  logic       track_valid [2];
  logic       track_hit [2];
  logic [7:0] track_index [2];
  logic       track_match [2];

  for (genvar k = 0; k < 2; k++) begin : g_track_match
    assign track_match[k] = track_valid[k] && track_index[k] == hm_index;
  end

  always_comb begin
    if (track_match[0]) begin
      tracked_clean = !track_hit[0];
    end else if (track_match[1]) begin
      tracked_clean = !track_hit[1];
    end else begin
      tracked_clean = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid[0] <= 1'b0;
      track_valid[1] <= 1'b0;
    end else if (read && selected_state == STATE_CHANNEL) begin
      track_valid[0] <= 1'b1;
      track_hit[0] <= 1'b0;
      track_index[0] <= hm_index;
      track_valid[1] <= track_valid[0];
      track_hit[1] <= track_hit[0];
      track_index[1] <= track_index[0];
    end else if (hm_req && hm_we) begin
      if (track_match[0]) begin
        track_valid[0] <= 1'b0;
      end else if (track_match[1]) begin
        track_valid[1] <= 1'b0;
      end
    end else if (write_matrix) begin
      for (int k = 0; k < 2; k++) begin
        if (track_index[k] == matrix_index) begin
          track_hit[k] <= 1'b1;
        end
      end
    end
  end

  // read status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      hm_rstate <= STATE_EMPTY;
      hm_rgen <= 1'b0;
      ev_h_frame <= 1'b0;
      ev_wb_drop <= 1'b0;
    end else begin
      if (read) begin
        hm_rstate <= selected_state;
        hm_rgen <= selected_gen;
      end
      ev_h_frame <= frame_error;
      ev_wb_drop <= writeback_drop;
    end
  end

  // memory port, the sequencer first
  assign mem_ce = hm_req || write_matrix;
  assign mem_we = hm_req ? writeback_accept : 1'b1;
  assign mem_addr = hm_req ? hm_index : matrix_index;
  assign hmem_wdata = hm_req ? hm_wdata : {head_data, rows};
  assign gmem_wdata = hm_req ? gm_wdata : {matrix_exponent, 56'b0};
  assign hm_rdata = hmem_rdata;
  assign gm_rdata = gmem_rdata;

endmodule
