module mdet_yin (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic [95:0] y_axis_tdata,
  input  logic [15:0] y_axis_tuser,
  input  logic        y_axis_tvalid,
  input  logic        y_axis_tlast,
  output logic        y_axis_tready,

  output logic        blk_valid,
  output logic [7:0]  blk_index,
  output logic [1:0]  blk_mode,
  output logic [1:0]  blk_mod,
  output logic        blk_bad,
  output logic [2:0]  blk_slot,
  input  logic        blk_pop,
  input  logic        ym_rd,
  input  logic [7:0]  ym_addr,
  output logic [95:0] ym_rdata,
  input  logic        blk_free,
  output logic        ev_y_frame,
  output logic [3:0]  blocks_stored,
  input  logic [7:0]  match_index,
  output logic [7:0]  match_waiting,

  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [95:0] mem_wdata,
  input  logic [95:0] mem_rdata
);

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

  assign accept = y_axis_tvalid && ready_q;
  assign y_axis_tready = ready_q;
  assign head_load = !head_valid || pop;
  assign head_valid_next = head_load ? (spare_valid || accept) : head_valid;
  assign spare_valid_next = head_load ? 1'b0 : (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (head_load && spare_valid) begin
      head_data <= spare_data;
      head_user <= spare_user;
      head_last <= spare_last;
    end else if (head_load && accept) begin
      head_data <= y_axis_tdata;
      head_user <= y_axis_tuser;
      head_last <= y_axis_tlast;
    end
    if (accept) begin
      spare_data <= y_axis_tdata;
      spare_user <= y_axis_tuser;
      spare_last <= y_axis_tlast;
    end
  end

  // slot pointers, four bits so that eight held slots differ from none
  logic [3:0] write_slot;
  logic [3:0] head_slot;
  logic [3:0] free_slot;
  logic [3:0] write_slot_next;
  logic [3:0] free_slot_next;
  logic [3:0] held;
  logic [3:0] held_next;
  logic       slot_free;

  assign held = write_slot - free_slot;
  assign slot_free = held != 4'd8;

  // block assembly
  logic       in_block;
  logic       in_block_next;
  logic       discard;
  logic       discard_next;
  logic [4:0] beat;
  logic [4:0] vector;
  logic       first;
  logic       write;
  logic       block_end;
  logic       mode_reserved;
  logic       reserved_q;
  logic       bad;

  assign first = !in_block;
  assign vector = first ? 5'd0 : beat;
  assign pop = head_valid && (discard || (!ym_rd && (in_block || slot_free)));
  assign write = pop && !discard;
  assign block_end = write && (head_last || vector == 5'd31);
  assign mode_reserved = first ? head_user[9:8] == 2'd3 : reserved_q;
  assign bad = mode_reserved || (head_last != (vector == 5'd31));

  assign write_slot_next = write_slot + {3'd0, block_end};
  assign free_slot_next = free_slot + {3'd0, blk_free};
  assign held_next = write_slot_next - free_slot_next;
  assign in_block_next = write ? !block_end : in_block;
  assign discard_next = pop ? (discard ? !head_last : block_end && !head_last) : discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      write_slot <= 4'd0;
      head_slot <= 4'd0;
      free_slot <= 4'd0;
      in_block <= 1'b0;
      discard <= 1'b0;
      beat <= 5'd0;
      reserved_q <= 1'b0;
      ev_y_frame <= 1'b0;
    end else begin
      // no beat enters while every slot is held and the next beat would start a block
      ready_q <= !spare_valid_next && !(held_next == 4'd8 && !in_block_next && !discard_next);
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      write_slot <= write_slot_next;
      head_slot <= head_slot + {3'd0, blk_pop};
      free_slot <= free_slot_next;
      in_block <= in_block_next;
      discard <= discard_next;
      if (write) begin
        beat <= vector + 5'd1;
        reserved_q <= mode_reserved;
      end
      ev_y_frame <= block_end && bad;
    end
  end

  // block headers, one per slot
  logic [7:0] header_index [8];
  logic [1:0] header_mode [8];
  logic [1:0] header_mod [8];
  logic       header_bad [8];
  logic       header_clk;

  mdet_clock_gate u_header_gate (
    .clk(clk),
    .en((write && first) || block_end || rst),
    .test_en(test_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (write && first) begin
      header_index[write_slot[2:0]] <= head_user[7:0];
      header_mode[write_slot[2:0]] <= head_user[9:8];
      header_mod[write_slot[2:0]] <= head_user[11:10];
    end
    if (block_end) begin
      header_bad[write_slot[2:0]] <= bad;
    end
  end

  assign blk_valid = write_slot != head_slot;
  assign blk_slot = head_slot[2:0];
  assign blk_index = header_index[head_slot[2:0]];
  assign blk_mode = header_mode[head_slot[2:0]];
  assign blk_mod = header_mod[head_slot[2:0]];
  assign blk_bad = header_bad[head_slot[2:0]];
  assign blocks_stored = write_slot - head_slot;

  // complete blocks that have not yet read their index and carry the index of the matrix input
  logic [2:0] slot_offset [8];

  for (genvar s = 0; s < 8; s++) begin : g_match
    assign slot_offset[s] = 3'(s) - head_slot[2:0];
    assign match_waiting[s] = {1'b0, slot_offset[s]} < blocks_stored && header_index[s] == match_index;
  end

  // vector store, reads first
  assign mem_ce = ym_rd || write;
  assign mem_we = !ym_rd;
  assign mem_addr = ym_rd ? ym_addr : {write_slot[2:0], vector};
  assign mem_wdata = head_data;
  assign ym_rdata = mem_rdata;

  logic unused_user;
  assign unused_user = ^head_user[15:12];

endmodule
