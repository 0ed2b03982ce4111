// ----------------------------------------------------------------------
// lane_pkg.sv
// Lane constants and pipeline depth
// ----------------------------------------------------------------------

package lane_pkg;

  // L-LTF sign references, bit j is tap j (oldest first)
  localparam logic [63:0] LTF_SIGN_REAL = 64'h862467d937cc48c2;
  localparam logic [63:0] LTF_SIGN_IMAG = 64'h3084fc1e0f81bde6;

  // Stages from the tap registers to every unit output
  localparam int UNIT_STAGES = 5;

  // Arm timer load, and the timer values at which an event may be raised
  localparam logic [8:0] ARM_TIME        = 9'd320;
  localparam logic [8:0] ARM_EVENT_FIRST = 9'd150;
  localparam logic [8:0] ARM_EVENT_LAST  = 9'd199;

  // Distance window of the two long-symbol peaks
  localparam logic [7:0] PAIR_NEAREST  = 8'd60;
  localparam logic [7:0] PAIR_FARTHEST = 8'd68;

endpackage
