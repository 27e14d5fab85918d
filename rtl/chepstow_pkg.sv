// Chepstow-FEC shared types
package chepstow_pkg;

  // MBIST broadcast to every macro wrapper
  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic       port_b;
    logic [8:0] addr;
    logic       data;
    logic       check;
    logic       expect_bit;
  } mbist_bus_t;

  // A read issued with check set is compared in the wrapper, and a mismatch
  // pulses bist_fail this many cycles after the read command.
  localparam int BIST_FAIL_LATENCY = 3;

  localparam int NUM_MACROS = 14;

  // MODE fields
  localparam logic [1:0] QAM4  = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;
  localparam logic [1:0] QAM64 = 2'd2;

  localparam logic [1:0] RATE04 = 2'd0;
  localparam logic [1:0] RATE06 = 2'd1;
  localparam logic [1:0] RATE08 = 2'd2;

  // Frame settings taken at each frame mark
  typedef struct packed {
    logic [1:0] qam;
    logic [1:0] rate;
    logic [3:0] iter;
  } frame_cfg_t;

  // Travels with each block from the LLR ring to the stream output
  // The index is the block's place in its frame, and 3 marks any later block
  // of a frame whose next mark was lost.
  typedef struct packed {
    logic [1:0] rate;
    logic [3:0] iter;
    logic [1:0] index;
  } block_info_t;

  // Deinterleaved symbol: [5:0] I, [11:6] Q, [13:12] channel state, [14] frame mark
  localparam int SYMBOL_BITS = 15;

  // LLR ring word: 25 LLRs of 5 bits
  localparam int RING_LLRS = 25;
  localparam int RING_WORD_BITS = 125;
  localparam int RING_WORDS_PER_BLOCK = 300;

endpackage
