package lubina_tb_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int STREAMS = 16;
  localparam int ENTRIES = 48;
  localparam int SLICES = ENTRIES / 16;
  localparam int POSTED_RESERVE = 8;
  localparam int READ_LIMIT = ENTRIES - POSTED_RESERVE;
  localparam int QUEUE_DEPTH = 8;
  localparam int HOMES = 4;
  localparam int MAX_TXNS = 40960;

  // shortest reset pulses: 40 ns on core_rst_n and apb_rst_n, 8 receive cycles on a group reset
  localparam int CORE_RESET_MIN = 32;
  localparam int APB_RESET_MIN = 4;
  localparam int RX_RESET_MIN = 8;

  // flit kinds and transaction types
  localparam logic [7:0] KIND_START = 8'h01;
  localparam logic [7:0] KIND_DATA = 8'h02;
  localparam logic [7:0] KIND_CONTROL = 8'h03;
  localparam int TYPE_READ = 0;
  localparam int TYPE_POSTED = 1;
  localparam int TYPE_COMPLETION = 2;

  // receive error causes
  localparam int CAUSE_CRC = 1;
  localparam int CAUSE_MARKER = 2;
  localparam int CAUSE_OVERFLOW = 3;
  localparam int CAUSE_MALFORMED = 4;

  // link faults a die can inject
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_MARKER_A = 2;
  localparam int FAULT_MARKER_B = 3;
  localparam int FAULT_MARKER_WORD = 4;
  localparam int FAULT_KIND = 5;
  localparam int FAULT_STALL_B = 6;
  localparam int FAULT_OVERRUN = 7;
  localparam int FAULT_STALL_A = 8;
  localparam int FAULT_MARKED_DATA = 9;
  localparam int FAULT_SESSION = 10;

  // a transaction that may be lost in a reset sits in a window around the cut
  localparam realtime MARGIN_BEFORE_NS = 40.0;
  localparam realtime MARGIN_AFTER_NS = 12.0;

  // fate of a transaction sent by a die
  typedef enum int {
    FATE_LIVE,
    FATE_MAYBE,
    FATE_NEVER,
    FATE_LOST,
    FATE_VOID
  } fate_t;

  typedef struct {
    int port;
    int stream;
    int kind;
    bit has_data;
    int die_tag;
    logic [45:0] line;
    logic [511:0] data;
    logic [63:0] header;
    longint born;
    fate_t fate;
    bit framed;
    longint framed_cycle;
    longint seq;
    logic [1:0] session;
    bit first_sent;
    bit last_sent;
    realtime first_time;
    realtime last_time;
    bit issued;
    bit reordered;
    int tag;
    longint issue_cycle;
    bit responded;
    longint respond_at;
    longint first_beat_cycle;
    longint received_cycle;
    bit hold_answer;
    bit hold_confirm;
    int confirm_delay;
    bit probe_on;
    logic [45:0] probe_line;
    logic [511:0] probe_view;
    logic [3:0] status;
    logic [511:0] result;
    bit acked;
    bit applied;
    bit confirmed;
    longint done_at;
    longint ack_cycle;
    longint confirm_cycle;
    bit delivered;
    longint deliver_cycle;
  } txn_t;

  // transaction store
  txn_t txn [MAX_TXNS];
  int txn_count = 0;
  int tag_owner [PORTS][256];
  int slot_owner [1024];
  int last_tag_owner [1024];
  int next_die_tag [PORTS];
  longint born_count [PORTS];
  longint link_seq [PORTS];
  longint newest_issued [PORTS][2];

  // queues in link order, and unconfirmed ordered entries per stream
  int die_posted [PORTS][$];
  int die_reads [PORTS][$];
  int posted_waiting [PORTS][$];
  int read_waiting [PORTS][$];
  int posted_open [STREAMS][$];

  // time and verdict
  longint cycle = 0;
  int errors = 0;

  // die knobs
  bit generate_on [PORTS];
  int mix_read = 40;
  int mix_posted = 40;
  int completion_data = 50;
  int line_span = 64;
  int tx_ready_mode [PORTS];
  int group_lag [PORTS];
  int fault_request [PORTS];
  int halt_group [PORTS];
  int halt_state [PORTS];
  int credits_seen [PORTS][2];
  logic [1:0] init_session [PORTS];
  realtime link_delay_ns [PORTS];
  bit ghost_flits [PORTS];

  // fabric knobs
  int request_ready_mode = 0;
  int ack_ready_mode = 0;
  int read_latency_min = 4;
  int read_latency_max = 24;
  int write_latency_min = 4;
  int write_latency_max = 24;
  int home_extra [HOMES];
  bit hold_response [PORTS];
  int response_policy = 0;
  int answer_slice = -1;
  int done_min = 2;
  int done_max = 16;
  bit hold_done [PORTS];
  int done_policy = 0;
  bit fabricate_stale = 0;
  bit stale_all = 0;
  int sync_ack_delay = 0;
  int sync_drop_delay = 0;
  bit stray_sync_ack = 0;

  // reset and link state shared by the models
  bit cut_active [PORTS];
  realtime cut_time [PORTS];
  bit poisoned [PORTS];
  bit init_expected [PORTS];
  bit init_strict [PORTS];
  longint init_deadline [PORTS];
  longint reset_window_end [PORTS];
  bit rx_reset_active [PORTS];
  bit linked [PORTS];
  bit links_open = 0;
  bit core_quiet = 0;
  bit fabric_flush = 0;
  bit issue_allowed = 0;
  bit sync_done = 0;
  longint sync_done_cycle = 0;
  bit port_enabled [PORTS];
  longint enable_changed [PORTS];

  // statistics
  bit window_on = 0;
  longint window_beats = 0;
  longint window_port_beats [PORTS];
  longint window_results = 0;
  longint window_ready_low = 0;
  longint window_rsp_stalled = 0;
  longint window_ready_stretches = 0;
  longint issued_count [PORTS];
  longint posted_issued_count [PORTS];
  longint result_count [PORTS];
  longint tx_flit_count [PORTS];
  longint ack_count = 0;
  int worst_latency = 0;
  longint group_lead_words [PORTS][2];
  bit retire_count_on = 0;
  longint retire_units = 0;
  longint last_retire_cycle = 0;
  int retire_skip [PORTS];

  // xorshift generator, so that every run repeats exactly
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) value[word*32 +: 32] = random32();
    return value;
  endfunction

  // crc-16 0x1021 over bits 239 down to 0, a byte at a time
  logic [15:0] crc_table [256];

  function automatic void crc_setup();
    logic [15:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 16'(index) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++) value = value[15] ? (value << 1) ^ 16'h1021 : value << 1;
      crc_table[index] = value;
    end
  endfunction

  function automatic logic [15:0] flit_crc(logic [255:0] flit);
    logic [15:0] crc = 16'hFFFF;
    for (int index = 29; index >= 0; index--) crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ flit[index*8 +: 8]];
    return crc;
  endfunction

  function automatic logic [255:0] make_flit(logic [7:0] kind, logic [23:0] control, logic [207:0] payload);
    logic [255:0] flit = {16'h0000, kind, control, payload};
    flit[255:240] = flit_crc(flit);
    return flit;
  endfunction

  function automatic logic [63:0] make_header(int kind, int stream, bit has_data, int die_tag, logic [3:0] status,
                                              logic [45:0] line);
    return {line, 2'b00, status, die_tag[7:0], has_data, stream[0], kind[1:0]};
  endfunction

  // a die copies the session into bits 17:16 of every header it sends, and the port clears them again
  function automatic logic [63:0] sent_header(int id);
    logic [63:0] header = txn[id].header;
    header[17:16] = txn[id].session;
    return header;
  endfunction

  function automatic logic [63:0] result_header(int id, logic [3:0] status);
    return make_header(TYPE_COMPLETION, txn[id].stream, 1'b1, txn[id].die_tag, status, txn[id].line);
  endfunction

  // flit 0 of a transaction carries the header, flits 1 and 2 the rest of the data
  function automatic logic [255:0] transaction_flit(logic [63:0] header, logic [511:0] data, int number,
                                                    logic [23:0] control);
    case (number)
      0: return make_flit(KIND_START, control, {data[143:0], header});
      1: return make_flit(KIND_DATA, control, data[351:144]);
      default: return make_flit(KIND_DATA, control, {48'h0, data[511:352]});
    endcase
  endfunction

  function automatic logic [23:0] control_field(int port, bit init, int posted, int reads);
    return {3'(port), init, 4'(posted), 4'(reads), 12'h000};
  endfunction

  function automatic logic [45:0] port_line(int port, int index);
    return {3'(port), 11'h000, 32'(index)};
  endfunction

  function automatic bit ghost_line(logic [45:0] line);
    return line[42:40] == 3'b111;
  endfunction

  // the entry of tag {port, slot} sits in slice (slot + port) mod 3 of the result store
  function automatic int slice_of(int tag);
    return (tag % 64 + tag / 64) % SLICES;
  endfunction

  function automatic int home_of(logic [45:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic int bucket_of(logic [45:0] line);
    return int'(line[3:0] ^ line[7:4]);
  endfunction

  function automatic logic [511:0] line_default(logic [45:0] line);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) value[word*32 +: 32] = line[31:0] * 32'h9E37_79B1 + 32'(word) * 32'h0101_0101;
    return value;
  endfunction

  function automatic bit complete(int id);
    return txn[id].kind == TYPE_READ ? txn[id].delivered : txn[id].confirmed;
  endfunction

  function automatic bit ordered(int id);
    return txn[id].kind != TYPE_READ;
  endfunction

  function automatic string describe(int id);
    return $sformatf("txn %0d (port %0d stream %0d type %0d die tag %0d line %h seq %0d)", id, txn[id].port,
                     txn[id].stream, txn[id].kind, txn[id].die_tag, txn[id].line, txn[id].seq);
  endfunction

  function automatic void store_setup();
    for (int port = 0; port < PORTS; port++) begin
      for (int tag = 0; tag < 256; tag++) tag_owner[port][tag] = -1;
      next_die_tag[port] = 0;
      born_count[port] = 0;
      link_seq[port] = 0;
      newest_issued[port] = '{-1, -1};
      generate_on[port] = 0;
      tx_ready_mode[port] = 0;
      group_lag[port] = 0;
      group_lead_words[port] = '{0, 0};
      fault_request[port] = FAULT_NONE;
      halt_group[port] = 0;
      halt_state[port] = 0;
      init_session[port] = 2'b00;
      link_delay_ns[port] = 0.0;
      ghost_flits[port] = 1;
      hold_response[port] = 0;
      hold_done[port] = 0;
      cut_active[port] = 0;
      cut_time[port] = 0.0;
      poisoned[port] = 0;
      init_expected[port] = 1;
      init_strict[port] = 0;
      init_deadline[port] = 0;
      reset_window_end[port] = 0;
      rx_reset_active[port] = 0;
      linked[port] = 0;
      port_enabled[port] = 1;
      enable_changed[port] = 0;
      window_port_beats[port] = 0;
      issued_count[port] = 0;
      posted_issued_count[port] = 0;
      result_count[port] = 0;
      tx_flit_count[port] = 0;
      retire_skip[port] = 0;
    end
    for (int tag = 0; tag < 1024; tag++) begin
      slot_owner[tag] = -1;
      last_tag_owner[tag] = -1;
    end
    for (int home = 0; home < HOMES; home++) home_extra[home] = 0;
  endfunction

  // a new transaction with a free die tag, or -1 when the port has none
  function automatic int new_txn(int port, int stream, int kind, bit has_data, logic [45:0] line);
    int id;
    int die_tag = -1;
    for (int step = 0; step < 256; step++) begin
      if (tag_owner[port][(next_die_tag[port] + step) % 256] < 0) begin
        die_tag = (next_die_tag[port] + step) % 256;
        break;
      end
    end
    if (die_tag < 0 || txn_count == MAX_TXNS) return -1;
    next_die_tag[port] = (die_tag + 1) % 256;
    id = txn_count++;
    tag_owner[port][die_tag] = id;
    txn[id].port = port;
    txn[id].stream = stream;
    txn[id].kind = kind;
    txn[id].has_data = has_data;
    txn[id].die_tag = die_tag;
    txn[id].line = line;
    txn[id].data = has_data ? random512() : '0;
    txn[id].header = make_header(kind, stream, has_data, die_tag, 4'h0, line);
    txn[id].born = born_count[port]++;
    txn[id].fate = FATE_LIVE;
    txn[id].framed = 0;
    txn[id].framed_cycle = 0;
    txn[id].seq = -1;
    txn[id].session = 2'b00;
    txn[id].first_sent = 0;
    txn[id].last_sent = 0;
    txn[id].first_time = 0.0;
    txn[id].last_time = 0.0;
    txn[id].issued = 0;
    txn[id].reordered = 0;
    txn[id].tag = -1;
    txn[id].issue_cycle = 0;
    txn[id].responded = 0;
    txn[id].respond_at = 0;
    txn[id].first_beat_cycle = 0;
    txn[id].received_cycle = 0;
    txn[id].hold_answer = 0;
    txn[id].hold_confirm = 0;
    txn[id].confirm_delay = -1;
    txn[id].probe_on = 0;
    txn[id].probe_line = '0;
    txn[id].probe_view = '0;
    txn[id].status = 4'h0;
    txn[id].result = '0;
    txn[id].acked = 0;
    txn[id].applied = 0;
    txn[id].confirmed = 0;
    txn[id].done_at = 0;
    txn[id].ack_cycle = 0;
    txn[id].confirm_cycle = 0;
    txn[id].delivered = 0;
    txn[id].deliver_cycle = 0;
    return id;
  endfunction

  function automatic void die_push(int id);
    if (txn[id].kind == TYPE_READ) die_reads[txn[id].port].push_back(id);
    else die_posted[txn[id].port].push_back(id);
  endfunction

  function automatic int send(int port, int stream, int kind, bit has_data, logic [45:0] line);
    int id = new_txn(port, stream, kind, has_data, line);
    if (id < 0) fail($sformatf("port %0d has no free die tag", port));
    else die_push(id);
    return id;
  endfunction

  function automatic void free_die_tag(int id);
    if (tag_owner[txn[id].port][txn[id].die_tag] == id) tag_owner[txn[id].port][txn[id].die_tag] = -1;
  endfunction

  // what was sent just before a reset or fault may or may not have been taken
  function automatic void mark_recent(int port);
    int id;
    for (int index = 0; index < posted_waiting[port].size() + read_waiting[port].size(); index++) begin
      id = index < posted_waiting[port].size() ? posted_waiting[port][index]
                                               : read_waiting[port][index - posted_waiting[port].size()];
      if (txn[id].fate == FATE_LIVE && !txn[id].issued
          && (!txn[id].last_sent || txn[id].last_time > $realtime - MARGIN_BEFORE_NS))
        txn[id].fate = FATE_MAYBE;
    end
  endfunction

  function automatic void cut_port(int port);
    cut_active[port] = 1;
    cut_time[port] = $realtime;
    mark_recent(port);
  endfunction

  // decided when the first word of a transaction leaves the die
  function automatic void first_word_fate(int id);
    int port = txn[id].port;
    if (!cut_active[port] || (txn[id].fate != FATE_LIVE && txn[id].fate != FATE_MAYBE)) return;
    txn[id].fate = $realtime > cut_time[port] + MARGIN_AFTER_NS ? FATE_NEVER : FATE_MAYBE;
  endfunction

  // everything outstanding when the core reset takes hold is void
  function automatic void void_outstanding();
    for (int id = 0; id < txn_count; id++) begin
      if ((txn[id].fate == FATE_LIVE || txn[id].fate == FATE_MAYBE) && txn[id].framed && !complete(id))
        txn[id].fate = FATE_VOID;
    end
    for (int tag = 0; tag < 1024; tag++) begin
      slot_owner[tag] = -1;
      last_tag_owner[tag] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) posted_open[stream].delete();
    for (int port = 0; port < PORTS; port++) begin
      posted_waiting[port].delete();
      read_waiting[port].delete();
    end
  endfunction

  function automatic void release_void_tags();
    for (int port = 0; port < PORTS; port++)
      for (int tag = 0; tag < 256; tag++)
        if (tag_owner[port][tag] >= 0 && txn[tag_owner[port][tag]].fate == FATE_VOID) tag_owner[port][tag] = -1;
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int id = 0; id < txn_count; id++) if (txn[id].fate == FATE_LIVE && !complete(id)) count++;
    return count;
  endfunction

  function automatic int port_outstanding(int port);
    int count = 0;
    for (int id = 0; id < txn_count; id++)
      if (txn[id].port == port && txn[id].fate == FATE_LIVE && !complete(id)) count++;
    return count;
  endfunction

  function automatic void show_outstanding(int limit);
    int shown = 0;
    for (int id = 0; id < txn_count && shown < limit; id++) begin
      if (txn[id].fate == FATE_LIVE && !complete(id)) begin
        $display("  outstanding %s framed %0d sent %0d issued %0d responded %0d acked %0d confirmed %0d", describe(id),
                 txn[id].framed, txn[id].last_sent, txn[id].issued, txn[id].responded, txn[id].acked,
                 txn[id].confirmed);
        shown++;
      end
    end
  endfunction

endpackage
