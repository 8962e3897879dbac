// ===========================================================================
// voc_arbiter_bind.sv  Arbiter checks bound into the bus centre
// ===========================================================================

bind voc_bus_centre voc_arbiter_checks u_arbiter_checks (
  .clk     (clk),
  .reset   (reset),
  .request (tile_request),
  .grant   (tile_grant),
  .level   (level)
);
