// Killdeer-ROB shared sizes and formats
package rob_pkg;

  // SACK encoder edge finders (4 to 8)
  localparam int N_EF = 8;

  // Fabric and DMA beats
  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 512;
  localparam int HEADER_BYTES = 16;

  // Flows and window
  localparam int FLOW_BITS = 9;
  localparam int PSN_BITS = 24;
  localparam int WINDOW = 128;
  localparam int LENGTH_BITS = 16;
  localparam int ADDR_BITS = 64;

  // Queues
  localparam int STAGING_DEPTH = 64;
  localparam int VERDICT_DEPTH = 64;
  localparam int CPL_DEPTH = 8;

  // Completion entry: length, PSN and flow
  localparam int CPL_BITS = LENGTH_BITS + PSN_BITS + FLOW_BITS;

  // ACK descriptors held between the encoder and the port, port and skid registers included
  localparam int ACK_DEPTH = 12;

  // Register addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_INIT_PSN = 12'h008;
  localparam logic [11:0] REG_INIT_CMD = 12'h00C;
  localparam logic [11:0] REG_COUNT_PKT = 12'h010;
  localparam logic [11:0] REG_COUNT_ACCEPT = 12'h014;
  localparam logic [11:0] REG_COUNT_DUP = 12'h018;
  localparam logic [11:0] REG_COUNT_OVERRUN = 12'h01C;
  localparam logic [11:0] REG_COUNT_HOLEFILL = 12'h020;
  localparam logic [11:0] REG_COUNT_ACK = 12'h024;
  localparam logic [11:0] REG_COUNT_CPL = 12'h028;

endpackage
