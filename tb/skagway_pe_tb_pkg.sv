// Skagway-PE testbench encodings

package skagway_pe_tb_pkg;

  // request opcodes
  localparam int OP_READ_SHARED = 1;
  localparam int OP_READ_EXCL = 2;
  localparam int OP_UPGRADE = 3;
  localparam int OP_WRITEBACK = 4;
  localparam int OP_READ_IO = 5;
  localparam int OP_WRITE_IO = 6;
  localparam int OP_UNKNOWN = 6'h2A;

  // message types
  localparam int MSG_GRANT_S = 1;
  localparam int MSG_GRANT_E = 2;
  localparam int MSG_GRANT_M = 3;
  localparam int MSG_SNOOP_SHARED = 4;
  localparam int MSG_SNOOP_INV = 5;
  localparam int MSG_INVALIDATE = 6;
  localparam int MSG_IO_READ = 7;
  localparam int MSG_IO_WRITE = 8;
  localparam int MSG_FW_DONE = 9;

  // command types
  localparam int CMD_REQUEST = 1;
  localparam int CMD_ERROR = 2;
  localparam int CMD_PARITY = 3;
  localparam int CMD_DIR_PARITY = 4;
  localparam int CMD_SET_FULL = 5;
  localparam int CMD_RESET = 6;

  // reply types
  localparam int RPL_ACK = 0;
  localparam int RPL_DONE = 1;
  localparam int RPL_REPLAY = 2;
  localparam int RPL_EVICT = 3;
  localparam int RPL_DIR_WRITE = 4;
  localparam int RPL_SYNC = 5;

  // directory states
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_E = 2;
  localparam int ST_M = 3;

  // window classes, with a code for no match
  localparam int CLASS_LOCAL = 0;
  localparam int CLASS_REMOTE = 1;
  localparam int CLASS_IO = 2;
  localparam int CLASS_FIRMWARE = 3;
  localparam int CLASS_NONE = 4;

  // routes of a request
  localparam int ROUTE_COHERENT = 0;
  localparam int ROUTE_IO = 1;
  localparam int ROUTE_REQUEST = 2;
  localparam int ROUTE_ERROR = 3;
  localparam int ROUTE_PARITY = 4;

  // action kinds
  localparam int ACT_COHERENT = 0;
  localparam int ACT_IO = 1;
  localparam int ACT_FIRMWARE = 2;
  localparam int ACT_SET_FULL = 3;
  localparam int ACT_EVICT = 4;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h008;
  localparam logic [11:0] REG_REQUEST_PARITY_COUNT = 12'h010;
  localparam logic [11:0] REG_DIRECTORY_PARITY_COUNT = 12'h014;
  localparam logic [11:0] REG_NO_WINDOW_COUNT = 12'h018;
  localparam logic [11:0] REG_DROPPED_REPLY_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h534B5045;

  // home slice in address bits 8:6, chosen for each run
  int home_slice = 5;
  localparam int NO_ENTRY = 63;

  function automatic logic [11:0] window_register(int index, int field);
    return 12'h100 + 12'(32 * index) + 12'(4 * field);
  endfunction

  // build an address from region, tag, set and bank
  function automatic logic [47:0] make_address(int region, int tag_low, int set, int bank, int offset);
    logic [47:0] address;
    address = '0;
    address[47:44] = 4'(region);
    address[43:19] = 25'(tag_low);
    address[18:11] = 8'(set);
    address[10:9] = 2'(bank);
    address[8:6] = 3'(home_slice);
    address[5:0] = 6'(offset);
    return address;
  endfunction

  function automatic logic [41:0] make_block(int region, int tag_low, int set, int bank);
    logic [47:0] address;
    address = make_address(region, tag_low, set, bank, 0);
    return address[47:6];
  endfunction

  function automatic int bank_of(logic [41:0] block);
    return int'(block[4:3]);
  endfunction

  function automatic int set_of(logic [41:0] block);
    return int'(block[12:5]);
  endfunction

  // bank and set together, 10 bits
  function automatic int set_index(logic [41:0] block);
    return int'(block[12:3]);
  endfunction

  function automatic logic [28:0] tag_of(logic [41:0] block);
    return block[41:13];
  endfunction

  function automatic logic [41:0] block_from(logic [28:0] tag, int set, int bank);
    logic [41:0] block;
    block = '0;
    block[41:13] = tag;
    block[12:5] = 8'(set);
    block[4:3] = 2'(bank);
    block[2:0] = 3'(home_slice);
    return block;
  endfunction

  // set the lane parity bits, inverting the lanes named in bad_lanes
  function automatic logic [95:0] make_request(logic [47:0] address, int opcode, int source, int tid,
                                               logic [16:0] attributes, logic [3:0] bad_lanes);
    logic [95:0] word;
    word = '0;
    word[47:0] = address;
    word[53:48] = 6'(opcode);
    word[58:54] = 5'(source);
    word[74:59] = 16'(tid);
    word[91:75] = attributes;
    word[92] = (^word[23:0]) ^ bad_lanes[0];
    word[93] = (^word[47:24]) ^ bad_lanes[1];
    word[94] = (^word[71:48]) ^ bad_lanes[2];
    word[95] = (^word[91:72]) ^ bad_lanes[3];
    return word;
  endfunction

  function automatic logic [63:0] make_ack(int entry, int node, bit data, logic [41:0] block);
    logic [63:0] word;
    word = '0;
    word[5:0] = 6'(entry);
    word[10:6] = 5'(node);
    word[11] = data;
    word[53:12] = block;
    return word;
  endfunction

  function automatic logic [127:0] make_reply(int kind, bit ack_valid, int ack_sequence, int entry);
    logic [127:0] word;
    word = '0;
    word[3:0] = 4'(kind);
    word[10:4] = 7'(ack_sequence);
    word[11] = ack_valid;
    word[17:12] = 6'(entry);
    return word;
  endfunction

  function automatic string message_name(int kind);
    case (kind)
      MSG_GRANT_S: return "GRANT_S";
      MSG_GRANT_E: return "GRANT_E";
      MSG_GRANT_M: return "GRANT_M";
      MSG_SNOOP_SHARED: return "SNOOP_SHARED";
      MSG_SNOOP_INV: return "SNOOP_INV";
      MSG_INVALIDATE: return "INVALIDATE";
      MSG_IO_READ: return "IO_READ";
      MSG_IO_WRITE: return "IO_WRITE";
      MSG_FW_DONE: return "FW_DONE";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic string command_name(int kind);
    case (kind)
      CMD_REQUEST: return "REQUEST";
      CMD_ERROR: return "ERROR";
      CMD_PARITY: return "PARITY";
      CMD_DIR_PARITY: return "DIR_PARITY";
      CMD_SET_FULL: return "SET_FULL";
      CMD_RESET: return "RESET";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic bit is_grant(int kind);
    return kind == MSG_GRANT_S || kind == MSG_GRANT_E || kind == MSG_GRANT_M;
  endfunction

  function automatic bit is_final(int kind);
    return is_grant(kind) || kind == MSG_IO_READ || kind == MSG_IO_WRITE || kind == MSG_FW_DONE;
  endfunction

  // one request as the ring stop offers it
  class Request;
    logic [95:0] data;
    logic [41:0] block;
    int node;
    int opcode;
    int tid;
    bit bad_parity;
    logic [3:0] bad_lanes;
    longint due;
    bit resend;
    bit once;
    bit measured;
    bit settled;
    bit accepted;
    int retries;
    longint sampled;
    bit past_credit;
  endclass

  // one PAT action as the bench expects it
  class Action;
    int kind;
    logic [41:0] block;
    int requester;
    int tid;
    int opcode;
    int window_class;
    bit class_known;
    int entry;
    longint alloc_edge;
    int snoop_type[$];
    int snoop_dest[$];
    int snoops_sent;
    int acks_pending;
    longint last_event_edge;
    int wait_from;
    bit data_by_ack;
    bit data_by_writeback;
    int final_type;
    bit final_known;
    int flag_expect;
    int statuses[$];
    int command_index;
    longint final_edge;
    bit retired;
    bit deferred;
    bit handed;
    bit handoff_open;
    int handed_final;
    longint data_ack_edge;
    Request request;

    function new();
      entry = -1;
      wait_from = -1;
      data_ack_edge = -1;
      final_edge = -1;
      command_index = -1;
      flag_expect = 2;
    endfunction

    // the entry can send its final message only when nothing is outstanding
    function bit waiting();
      if (snoops_sent < snoop_type.size())
        return 1;
      if (acks_pending > 0)
        return 1;
      if (wait_from >= 0 && !data_by_ack && !data_by_writeback)
        return 1;
      if (!final_known || deferred)
        return 1;
      return 0;
    endfunction
  endclass

  // one command that the core must write
  class Expected;
    int kind;
    int alternative;
    bit has_entry;
    bit entry_optional;
    Action action;
    logic [41:0] block;
    int opcode;
    int source;
    int tid;
    int window_class;
    bit class_known;
    logic [95:0] raw;
    bit victim_known;
    logic [28:0] victim_tag;
    int victim_state;
    int victim_way;
    int set;
    logic [28:0] set_tags[4];
    int set_states[4];

    // way freed by a PARITY writeback: 0 none, 1 freed, 2 open until the command or the next read
    int freed;
    int freed_way;
    int freed_state;
    bit freed_way_known;
  endclass

endpackage
