// ===========================================================================
// voc_pkg.sv  Result bus, store and command codes
// ===========================================================================

package voc_pkg;

  // beat format
  localparam int TAG_W   = 20;
  localparam int DATA_W  = 64;
  localparam int KIND_HI = 19;
  localparam int KIND_LO = 17;
  localparam int DEST_HI = 16;
  localparam int DEST_LO = 13;
  localparam int ADDR_HI = 12;
  localparam int ADDR_LO = 1;
  localparam int SPARE   = 0;

  // beat kinds
  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_VEC   = 3'd1;
  localparam logic [2:0] KIND_WGT   = 3'd2;
  localparam logic [2:0] KIND_RDREQ = 3'd3;
  localparam logic [2:0] KIND_RDATA = 3'd4;
  localparam logic [2:0] KIND_LOGIT = 3'd5;
  localparam logic [2:0] KIND_RING  = 3'd6;
  localparam logic [2:0] KIND_CMD   = 3'd7;

  // destinations
  localparam logic [3:0] DEST_TOP = 4'd8;
  localparam logic [3:0] DEST_ALL = 4'd15;

  // store codes
  localparam logic [2:0] STORE_H0A  = 3'd0;
  localparam logic [2:0] STORE_H0B  = 3'd1;
  localparam logic [2:0] STORE_H1A  = 3'd2;
  localparam logic [2:0] STORE_H1B  = 3'd3;
  localparam logic [2:0] STORE_S0   = 3'd4;
  localparam logic [2:0] STORE_S1   = 3'd5;
  localparam logic [2:0] STORE_RING = 3'd6;

  // words of store s0
  localparam int S0_CONTEXT  = 0;
  localparam int S0_FEATURES = 64;
  localparam int S0_CONSTANT = 144;
  localparam int S0_COARSE   = 145;

  // scheduler commands
  localparam logic [3:0] CMD_CLEAR     = 4'd0;
  localparam logic [3:0] CMD_STEP      = 4'd1;
  localparam logic [3:0] CMD_CONTEXT   = 4'd2;
  localparam logic [3:0] CMD_LAYER     = 4'd3;
  localparam logic [3:0] CMD_SAMPLE    = 4'd4;
  localparam logic [3:0] CMD_RING_READ = 4'd5;

  // layers
  localparam logic [1:0] LAYER_COND   = 2'd0;
  localparam logic [1:0] LAYER_GRU    = 2'd1;
  localparam logic [1:0] LAYER_COARSE = 2'd2;
  localparam logic [1:0] LAYER_FINE   = 2'd3;

  // model sizes
  localparam int SUBTENSORS   = 8;
  localparam int ACC_W        = 25;
  localparam int WEIGHT_WORDS = 1536;
  localparam int FRAME_STEPS  = 30;
  localparam int LAG_STEPS    = 8;

endpackage
