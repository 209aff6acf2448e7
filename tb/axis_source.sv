`timescale 1ns/1ps

module axis_source #(
  parameter int DEPTH = 4096,
  parameter int GROUPS = 1024
) (
  input  logic        clk,
  output logic [95:0] tdata,
  output logic [15:0] tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  // beat file word: bit 127 marks a beat, bit 112 tlast, bits 111:96 tuser, bits 95:0 tdata
  logic [127:0] beats [DEPTH];
  int first [GROUPS + 1];
  int group_count = 0;
  int beat_count = 0;

  // set by the test
  int release_groups = 0;
  int gap_percent = 0;
  logic flush = 1'b0;
  int resume_group = 0;
  int beat_limit = 1 << 30;

  // progress
  int group = 0;
  int position = 0;
  longint accepted_beats = 0;
  longint cycle = 0;
  longint first_ready_cycle = 0;
  longint first_accept_cycle = 0;

  task automatic load(string file);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = '0;
    $readmemh(file, beats);
    beat_count = 0;
    group_count = 0;
    first[0] = 0;
    while (beat_count < DEPTH && beats[beat_count][127]) begin
      if (beats[beat_count][112]) begin
        group_count++;
        first[group_count] = beat_count + 1;
      end
      beat_count++;
    end
    if (first[group_count] != beat_count) begin
      $display("ERROR %s: the last group has no tlast", file);
      group_count = 0;
    end
  endtask

  // Beats change a tenth of a nanosecond after the rising edge and the handshake is judged at the
  // falling edge, so that neither depends on the order in which the simulator runs same-edge processes.
  initial begin
    logic taken;
    logic next_valid;
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    forever begin
      @(negedge clk);
      cycle++;

      // what the coming rising edge takes
      taken = tvalid && tready;
      if (tready && first_ready_cycle == 0)
        first_ready_cycle = cycle;
      if (taken && first_accept_cycle == 0)
        first_accept_cycle = cycle;
      if (taken) begin
        accepted_beats++;
        if (position + 1 == first[group + 1])
          group++;
        position++;
      end

      // a core reset drops the group in flight, and the next one starts afresh
      if (flush) begin
        group = resume_group;
        position = first[resume_group];
        first_ready_cycle = 0;
        first_accept_cycle = 0;
        next_valid = 1'b0;
      end else if (tvalid && !taken) begin
        next_valid = 1'b1;
      end else begin
        next_valid = group < release_groups && group < group_count && position < beat_limit &&
                     $urandom_range(99) >= gap_percent;
      end

      @(posedge clk);
      #0.1;
      tvalid = next_valid;
      if (next_valid) begin
        tdata = beats[position][95:0];
        tuser = beats[position][111:96];
        tlast = beats[position][112];
      end
    end
  end

endmodule
