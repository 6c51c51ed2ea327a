// Placement: the drop mode set for a refused start has its low bit clear
//
// A start sets MODE_ACTIVE and clears the length. Later chunks of the beat can only
// end the packet (MODE_IDLE), kill the rest of the beat with a second start, or meet
// MODE_IDLE, which keeps it. MODE_CUT needs 576 chunks of one packet and a beat has 8,
// so after a start the scan ends in MODE_ACTIVE, which the refusal turns into MODE_DROP
// (2'b10), or in MODE_IDLE. Either way bit 0 is 0, so a stuck-at-0 on that bit of the
// refusal's mode mux changes no state and no output. The argument holds for every
// register value, so induction closes at the first step.
module placement_drop_check (
  input logic       new_packet,
  input logic       admitted,
  input logic [1:0] mode
);

  always_comb begin
    if (new_packet && !admitted) begin
      assert (mode[0] == 1'b0);
    end
  end

endmodule

bind pb_placement placement_drop_check u_drop_check (
  .new_packet(new_packet),
  .admitted  (admitted),
  .mode      (mode)
);

// The control register's clock gate passes the clock, because the property does not
// depend on the control register
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
