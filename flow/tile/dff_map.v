// ===========================================================================
// dff_map.v  Flop mapping with the inversion on the D side
// ===========================================================================

// The kit's flops with a scan twin (DFFHQN, SDFH) give only QN. Yosys puts
// an inverter after each one, which stays wherever QN leaves its module or
// feeds another flop. Inverting D instead lets ABC fold the inversion into
// the logic that drives the flop.

// ORFS passes dfflegalize the names on lines that begin with "module", and
// its pattern does not read an escaped name, so this comment gives it:
/*
module $_DFF_P_
*/

// The flop holds the complement of the register it is named after, so
// its name says so. Sign-off then pairs it with the RTL register through
// its QN net, which carries the polarity; under the register's own name it
// was paired at the wrong polarity (tile run 7).
module \$_DFF_P_ (input D, input C, output Q);
  wire d_n;
  \$_NOT_ u_invert (.A(D), .Y(d_n));
  DFFHQNx1_ASAP7_75t_L \_TECHMAP_REPLACE_.inverted  (.CLK(C), .D(d_n), .QN(Q));
endmodule
