`timescale 1ns/1ps

// behaviour of the kit's integrated clock gate for the unit testbenches, whose simulator ignores the
// kit model's specify block and with it the delayed inputs that the model's gate reads
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA || SE;

  assign GCLK = CLK && enabled;

endmodule
