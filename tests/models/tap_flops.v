// Flops without reset, for netlist simulation

// Every flop that is not a scan flop belongs to the TAP, which has no reset pin.
// Only five TCK cycles with TMS high take it to Test-Logic-Reset, and a flop
// that starts unknown in four-state simulation never gets there. These models
// start at a random value instead, as a real flop powers up. The value comes
// from the run's +seed and the instance name, so each flop draws its own.

`ifndef RANDOM_START_FLOP
`define RANDOM_START_FLOP
module random_start_flop (QN, D, CLK);
  parameter RISING = 1;
  output reg QN;
  input      D;
  input      CLK;

  reg [8*256-1:0] name;
  integer         seed;
  integer         found;
  integer         i;

  initial begin
    $sformat(name, "%m");
    seed = 1;
    found = $value$plusargs("seed=%d", seed);
    for (i = 0; i < 256; i = i + 1)
      seed = seed * 31 + name[8*i +: 8];
    QN = $random(seed);
  end

  always @(posedge CLK)
    if (RISING)
      QN <= ~D;

  always @(negedge CLK)
    if (!RISING)
      QN <= ~D;
endmodule
`endif

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D;
  input  CLK;

  random_start_flop #(.RISING(1)) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D;
  input  CLK;

  random_start_flop #(.RISING(0)) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D;
  input  CLK;

  random_start_flop #(.RISING(0)) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule
