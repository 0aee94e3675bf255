// Shared types and encodings of acc_engine
package acc_pkg;

  // Element types
  localparam logic [1:0] TYPE_FP64 = 2'd0;
  localparam logic [1:0] TYPE_FP32 = 2'd1;
  localparam logic [1:0] TYPE_INT64 = 2'd2;
  localparam logic [1:0] TYPE_INT32 = 2'd3;

  // Operations
  localparam logic [1:0] OP_SUM = 2'd0;
  localparam logic [1:0] OP_MIN = 2'd1;
  localparam logic [1:0] OP_MAX = 2'd2;
  localparam logic [1:0] OP_REPLACE = 2'd3;

  // Packet error bits, as in the completion record
  localparam int ERROR_DESCRIPTOR = 0;
  localparam int ERROR_STATE = 1;
  localparam int ERROR_COUNT = 2;

  // One 8-byte word on its way from the word queue to the lanes. A word with
  // update low carries no element and only marks the end of its packet. A last
  // word with three elements joins two packets: the low half is its own
  // packet's last element and the high half is the first element of the next
  // word's packet.
  typedef struct packed {
    logic        update;
    logic [47:3] address;
    logic [63:0] data;
    logic [1:0]  half;
    logic [1:0]  elements;
    logic [1:0]  datatype;
    logic [1:0]  op;
    logic        last;
    logic [7:0]  checkpoint;
    logic [5:0]  message;
    logic [2:0]  errors;
  } acc_word_t;

  // Cache geometry
  // A word's bank is its place in its pair of lines plus a step for each pair of lines in
  // the 1 KiB block. With three lanes the step is 5, because with a step of 1 a contiguous
  // stream's reads run only one bank clear of the writes issued six cycles earlier, and a
  // single lost cycle then causes a chain of bank conflicts.
  function automatic int bank_step(int lanes);
    return (lanes == 3) ? 5 : 1;
  endfunction

  function automatic logic [3:0] bank_of(logic [47:3] address, int lanes);
    return address[6:3] + 4'(bank_step(lanes) * int'(address[10:7]));
  endfunction

  function automatic logic [7:0] set_of(logic [47:3] address);
    return address[13:6];
  endfunction

endpackage
