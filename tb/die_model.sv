module die_model
  import lubina_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         rx_a_clk,
  input  logic         rx_b_clk,
  output logic [63:0]  rx_a_data,
  output logic         rx_a_valid,
  output logic         rx_a_start,
  output logic [63:0]  rx_b_data,
  output logic         rx_b_valid,
  output logic         rx_b_start,
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  output logic         tx_ready
);

  localparam int RING = 64;
  localparam int LOOKAHEAD = 6;
  localparam int TRAIL_WORDS = 3;

  typedef struct packed {
    int id;
    logic valid;
    logic start;
    logic [63:0] data;
  } lane_word_t;

  // flits handed to the link, in order
  logic [255:0] ring_flit [RING];
  int ring_txn [RING];
  bit ring_first [RING];
  bit ring_last [RING];
  bit ring_marker [RING];
  int ring_fault [RING];
  bit [1:0] ring_sent [RING];
  longint tail = 0;
  longint restart_at = 0;
  longint next_flit [2];
  longint current_flit [2];
  bit second_word [2];
  bit stalled = 0;
  int stall_group = 1;
  longint halt_flit = 0;

  // link credits
  int posted_credits = 0;
  int read_credits = 0;
  bit need_marker = 0;

  // session of the last credit init flit, sent back in every receive flit
  logic [1:0] session = 2'b00;
  bit session_seen = 0;

  // from a receive reset until the next credit init flit
  bit retraining = 0;
  bit retrain_seen = 0;

  // words before the trailing group's delay, each with its transaction
  logic [63:0] word_out [2];
  bit valid_out [2];
  bit start_out [2];
  int id_out [2];
  lane_word_t delay_line [2][TRAIL_WORDS];

  // words in flight on the link, with the times at which they reach the pins
  lane_word_t link_words [2][$];
  realtime link_due [2][$];
  lane_word_t pin_out [2];

  longint pin_words [2] = '{0, 0};

  // +lose_flit=N keeps the first one-flit transaction from link sequence N on off port 0's link, to show that a
  // lost flit fails the run
  int lose_from = -1;

  // result being received
  bit result_open = 0;
  int result_flits = 0;
  logic [63:0] result_head;
  logic [511:0] result_data;

  initial begin
    for (int group = 0; group < 2; group++) begin
      next_flit[group] = 0;
      current_flit[group] = 0;
      second_word[group] = 0;
      valid_out[group] = 0;
      start_out[group] = 0;
      word_out[group] = '0;
      id_out[group] = -1;
      for (int stage = 0; stage < TRAIL_WORDS; stage++) delay_line[group][stage] = idle_word();
    end
    for (int slot = 0; slot < RING; slot++) begin
      ring_txn[slot] = -1;
      ring_fault[slot] = FAULT_NONE;
      ring_sent[slot] = 2'b00;
    end
    if (PORT == 0) void'($value$plusargs("lose_flit=%d", lose_from));
    rx_a_data = '0;
    rx_a_valid = 0;
    rx_a_start = 0;
    rx_b_data = '0;
    rx_b_valid = 0;
    rx_b_start = 0;
    tx_ready = 0;
  end

  // sending

  function automatic lane_word_t idle_word();
    return '{-1, 1'b0, 1'b0, 64'h0};
  endfunction

  function automatic longint oldest_flit();
    longint oldest = second_word[0] ? current_flit[0] : next_flit[0];
    longint other = second_word[1] ? current_flit[1] : next_flit[1];
    if (other < oldest) oldest = other;
    if (oldest < restart_at && !second_word[0] && !second_word[1]) oldest = restart_at;
    return oldest;
  endfunction

  function automatic void note_word(int group, longint number, bit second);
    int slot = int'(number % RING);
    int id = ring_txn[slot];
    if (!second && (ring_fault[slot] == FAULT_MARKER_A || ring_fault[slot] == FAULT_MARKER_B
                    || ring_fault[slot] == FAULT_MARKER_WORD))
      mark_recent(PORT);
    if (id < 0) return;
    if (!second && ring_first[slot] && !txn[id].first_sent) begin
      txn[id].first_sent = 1;
      txn[id].first_time = $realtime;
      first_word_fate(id);
    end
    if (second && ring_last[slot]) begin
      ring_sent[slot][group] = 1'b1;
      if (ring_sent[slot] == 2'b11) begin
        txn[id].last_sent = 1;
        txn[id].last_time = $realtime;
        txn[id].received_cycle = cycle;
      end
    end
  endfunction

  // both groups start each flit together, or the trailing group starts it only after the leading one
  function automatic bit may_start(int group, longint number);
    int lag = group_lag[PORT];
    int leader = lag >= 0 ? 0 : 1;
    longint other_started = next_flit[1 - group];
    if (lag == 0) return other_started >= number;
    if (group == leader) return other_started >= number && !second_word[1 - group];
    return other_started >= number + 1;
  endfunction

  // a halted die leaves the halt group half way through an entry and the other group at the flit before it
  function automatic bit halted(int group);
    if (halt_state[PORT] < 2) return 0;
    if (group == halt_group[PORT]) return 1;
    if (second_word[group] || next_flit[group] < halt_flit) return 0;
    halt_state[PORT] = 3;
    return 1;
  endfunction

  function automatic void drop_transaction(int id);
    if (id >= 0 && (txn[id].fate == FATE_LIVE || txn[id].fate == FATE_MAYBE)) txn[id].fate = FATE_NEVER;
  endfunction

  // a receive reset retrains the link, so every word not yet at the pins is dropped with its transaction, and the die
  // sends nothing until the next credit init flit
  function automatic void follow_retrain();
    longint first;
    longint last;
    if (rx_reset_active[PORT] && !retrain_seen) begin
      retraining = 1;
      first = next_flit[0] < next_flit[1] ? next_flit[0] : next_flit[1];
      last = next_flit[0] < next_flit[1] ? next_flit[1] : next_flit[0];
      if (first < restart_at) first = restart_at;
      for (longint number = first; number < last; number++) drop_transaction(ring_txn[int'(number % RING)]);
      for (int group = 0; group < 2; group++) begin
        if (second_word[group]) drop_transaction(ring_txn[int'(current_flit[group] % RING)]);
        second_word[group] = 0;
        for (int stage = 0; stage < TRAIL_WORDS; stage++) begin
          if (delay_line[group][stage].valid) drop_transaction(delay_line[group][stage].id);
          delay_line[group][stage] = idle_word();
        end
        foreach (link_words[group][index]) drop_transaction(link_words[group][index].id);
        link_words[group].delete();
        link_due[group].delete();
        pin_words[group] = 0;
      end
    end
    retrain_seen = rx_reset_active[PORT];
  endfunction

  function automatic void step_group(int group);
    int slot;
    longint number;
    follow_retrain();
    valid_out[group] = 0;
    start_out[group] = 0;
    id_out[group] = -1;
    word_out[group] = {random32(), random32()};
    if (retraining || halted(group)) return;

    // with skewed groups the leader idles rather than run more than four words ahead at the pins
    if (group_lag[PORT] != 0 && pin_words[group] >= pin_words[1 - group] + 4) return;

    if (second_word[group]) begin
      slot = int'(current_flit[group] % RING);
      word_out[group] = ring_flit[slot][group*128+64 +: 64];
      valid_out[group] = 1;
      id_out[group] = ring_txn[slot];
      start_out[group] = group == 0 && ring_fault[slot] == FAULT_MARKER_WORD;
      second_word[group] = 0;
      note_word(group, current_flit[group], 1);
      return;
    end

    if (next_flit[group] < restart_at) next_flit[group] = restart_at;
    number = next_flit[group];
    if (number >= tail) return;
    slot = int'(number % RING);
    if (stalled ? group == stall_group : ring_fault[slot] == (group == 1 ? FAULT_STALL_B : FAULT_STALL_A)) begin
      stalled = 1;
      stall_group = group;
      return;
    end
    if (!stalled && !may_start(group, number)) return;

    word_out[group] = ring_flit[slot][group*128 +: 64];
    valid_out[group] = 1;
    id_out[group] = ring_txn[slot];
    start_out[group] = ring_marker[slot] || (group == 0 && ring_fault[slot] == FAULT_MARKER_A)
                       || (group == 1 && ring_fault[slot] == FAULT_MARKER_B);
    second_word[group] = 1;
    current_flit[group] = number;
    next_flit[group] = number + 1;
    note_word(group, number, 0);
    if (halt_state[PORT] == 1 && group == halt_group[PORT]) begin
      halt_state[PORT] = 2;
      halt_flit = number;
    end
  endfunction

  // the trailing group reaches the pins three of its cycles late, so the groups stay three to four words apart
  function automatic lane_word_t pin_word(int group);
    lane_word_t word = '{id_out[group], valid_out[group], start_out[group], word_out[group]};
    longint lead;
    if (group_lag[PORT] != 0 && group != (group_lag[PORT] > 0 ? 0 : 1)) begin
      word = delay_line[group][TRAIL_WORDS-1];
      for (int stage = TRAIL_WORDS - 1; stage > 0; stage--) delay_line[group][stage] = delay_line[group][stage-1];
      delay_line[group][0] = '{id_out[group], valid_out[group], start_out[group], word_out[group]};
    end
    if (word.valid) pin_words[group]++;
    lead = pin_words[group] - pin_words[1 - group];
    if (lead > group_lead_words[PORT][group]) group_lead_words[PORT][group] = lead;
    return word;
  endfunction

  // a link delay keeps the words in order and lets out at most one a cycle, so words sent after the delay is lowered
  // still wait behind the held ones
  function automatic lane_word_t link_word(int group, lane_word_t word);
    if (link_delay_ns[PORT] == 0.0 && link_words[group].size() == 0) return word;
    if (word.valid) begin
      link_words[group].push_back(word);
      link_due[group].push_back($realtime + link_delay_ns[PORT]);
    end
    if (link_words[group].size() > 0 && link_due[group][0] <= $realtime) begin
      void'(link_due[group].pop_front());
      return link_words[group].pop_front();
    end
    word.valid = 0;
    word.start = 0;
    return word;
  endfunction

  always @(negedge rx_a_clk) begin
    step_group(0);
    pin_out[0] = link_word(0, pin_word(0));
    rx_a_valid = pin_out[0].valid;
    rx_a_start = pin_out[0].start;
    rx_a_data = pin_out[0].data;
  end

  always @(negedge rx_b_clk) begin
    step_group(1);
    pin_out[1] = link_word(1, pin_word(1));
    rx_b_valid = pin_out[1].valid;
    rx_b_start = pin_out[1].start;
    rx_b_data = pin_out[1].data;
  end

  // packing

  // each queue is kept full, the kinds drawn in the mix's proportions
  function automatic void top_up();
    int kind;
    int id;
    int pick;
    for (int draw = 0; draw < 16; draw++) begin
      if (die_posted[PORT].size() >= 4 && (die_reads[PORT].size() >= 4 || mix_read == 0)) break;
      pick = random_range(0, 99);
      kind = pick < mix_read ? TYPE_READ : pick < mix_read + mix_posted ? TYPE_POSTED : TYPE_COMPLETION;
      if ((kind == TYPE_READ ? die_reads[PORT].size() : die_posted[PORT].size()) >= 4) continue;
      id = new_txn(PORT, random_range(0, 1), kind,
                   kind == TYPE_POSTED || (kind == TYPE_COMPLETION && chance(completion_data)),
                   port_line(PORT, random_range(0, line_span - 1)));
      if (id < 0) break;
      die_push(id);
    end
  endfunction

  // posted writes and completions may pass reads, a read never passes an older one of them. A die told to overrun
  // sends one transaction more than its credits allow.
  function automatic int choose();
    bit overrun = fault_request[PORT] == FAULT_OVERRUN;
    bit posted_ready = die_posted[PORT].size() > 0 && (posted_credits > 0 || overrun);
    bit read_ready = die_reads[PORT].size() > 0 && (read_credits > 0 || overrun);
    if (posted_ready) return die_posted[PORT].pop_front();
    if (read_ready && (die_posted[PORT].size() == 0 || txn[die_posted[PORT][0]].born > txn[die_reads[PORT][0]].born))
      return die_reads[PORT].pop_front();
    return -1;
  endfunction

  function automatic void put_flit(logic [255:0] flit, int id, bit first, bit last, int fault);
    int slot = int'(tail % RING);
    ring_flit[slot] = flit;
    ring_txn[slot] = id;
    ring_first[slot] = first;
    ring_last[slot] = last;
    ring_marker[slot] = first && need_marker;
    ring_fault[slot] = fault;
    ring_sent[slot] = 2'b00;
    if (first) need_marker = 0;
    tail++;
  endfunction

  function automatic void pack_txn(int id);
    int flits = txn[id].has_data ? 3 : 1;
    int fault = fault_request[PORT];
    int link_fault;
    logic [23:0] control;
    logic [255:0] flit;
    if (fault == FAULT_OVERRUN && (txn[id].kind == TYPE_READ ? read_credits : posted_credits) > 0) fault = FAULT_NONE;

    // a marked data flit is held for the first transaction after a credit init, a session fault for a later one
    if (fault == FAULT_MARKED_DATA && !need_marker) fault = FAULT_NONE;
    if (fault == FAULT_SESSION && need_marker) fault = FAULT_NONE;
    link_fault = FAULT_NONE;
    if (fault inside {FAULT_MARKER_A, FAULT_MARKER_B, FAULT_MARKER_WORD, FAULT_STALL_A, FAULT_STALL_B}) link_fault = fault;
    control = {22'h0, fault == FAULT_SESSION ? 2'(session + 2'd1) : session};

    txn[id].framed = 1;
    txn[id].framed_cycle = cycle;
    txn[id].seq = link_seq[PORT]++;
    txn[id].session = control[1:0];
    if (poisoned[PORT]) txn[id].fate = FATE_NEVER;
    if (txn[id].kind == TYPE_READ) begin
      read_waiting[PORT].push_back(id);
      read_credits--;
    end else begin
      posted_waiting[PORT].push_back(id);
      posted_credits--;
    end
    if (fault != FAULT_NONE) begin
      fault_request[PORT] = FAULT_NONE;
      poisoned[PORT] = 1;
      txn[id].fate = FATE_NEVER;
    end
    if (lose_from >= 0 && flits == 1 && txn[id].seq >= lose_from) begin
      lose_from = -1;
      return;
    end
    for (int number = 0; number < flits; number++) begin
      flit = transaction_flit(sent_header(id), txn[id].data, number, control);
      if (fault == FAULT_KIND && number == 0) flit = make_flit(8'h07, control, flit[207:0]);
      if (fault == FAULT_MARKED_DATA && number == 0) flit = make_flit(KIND_DATA, control, flit[207:0]);
      if (fault == FAULT_CRC && number == flits / 2) flit[240] = ~flit[240];
      put_flit(flit, id, number == 0, number == flits - 1, number == 0 ? link_fault : FAULT_NONE);
    end
  endfunction

  // flits on credits the port has already dropped, so that the link never falls idle across a reset
  function automatic void pack_ghost();
    logic [45:0] line = {3'(PORT), 3'b111, 8'h00, random32()};
    logic [63:0] header = make_header(TYPE_READ, 0, 1'b0, random_range(0, 255), 4'h0, line);
    header[17:16] = session;
    put_flit(make_flit(KIND_START, {22'h0, session}, {144'h0, header}), -1, 1'b1, 1'b1, FAULT_NONE);
  endfunction

  function automatic void pack();
    int id;
    longint front;
    if (generate_on[PORT]) top_up();
    if (retraining) return;
    for (int count = 0; count < 2; count++) begin
      front = next_flit[0] > next_flit[1] ? next_flit[0] : next_flit[1];
      if (front < restart_at) front = restart_at;
      if (tail - front >= LOOKAHEAD || tail - oldest_flit() >= RING - 4) return;
      id = linked[PORT] ? choose() : -1;
      if (id >= 0) pack_txn(id);
      else if ((cut_active[PORT] || stalled) && ghost_flits[PORT] && tail - front < 2) pack_ghost();
      else return;
    end
  endfunction

  always @(negedge core_clk) begin
    case (tx_ready_mode[PORT])
      0: tx_ready = links_open;
      1: tx_ready = 0;
      default: tx_ready = links_open && chance(70);
    endcase
    follow_retrain();
    pack();
    credits_seen[PORT] = '{posted_credits, read_credits};
  end

  // receiving

  // at the port's init flit the old credits and unsent flits are dropped, and the next flit carries the marker
  function automatic void restart(int posted, int reads);
    int slot;
    int id;
    for (longint number = oldest_flit(); number < tail; number++) begin
      slot = int'(number % RING);
      id = ring_txn[slot];
      if (id >= 0 && !txn[id].last_sent && txn[id].fate != FATE_VOID) txn[id].fate = FATE_NEVER;
    end
    restart_at = tail;
    if (!rx_reset_active[PORT]) retraining = 0;
    if (halt_state[PORT] != 0) begin
      second_word[0] = 0;
      second_word[1] = 0;
      halt_state[PORT] = 0;
    end
    stalled = 0;
    posted_credits = posted;
    read_credits = reads;
    linked[PORT] = 1;
    need_marker = 1;
    cut_active[PORT] = 0;
    poisoned[PORT] = 0;
  endfunction

  function automatic void deliver();
    int die_tag = int'(result_head[11:4]);
    int id = tag_owner[PORT][die_tag];
    logic [63:0] expected;
    if (id < 0 || txn[id].kind != TYPE_READ) begin
      fail($sformatf("port %0d: result with die tag %0d matches no outstanding read (header %h)", PORT, die_tag,
                     result_head));
      return;
    end
    if (txn[id].fate != FATE_LIVE && txn[id].fate != FATE_MAYBE) begin
      fail($sformatf("port %0d: result for a void or discarded %s", PORT, describe(id)));
      return;
    end
    if (!txn[id].responded) begin
      fail($sformatf("port %0d: result before the fabric answered %s", PORT, describe(id)));
      return;
    end
    expected = result_header(id, txn[id].status);
    if (result_head != expected)
      fail($sformatf("port %0d: result header %h, expected %h for %s", PORT, result_head, expected, describe(id)));
    if (result_data != txn[id].result)
      fail($sformatf("port %0d: result data differs from the fabric's for %s", PORT, describe(id)));
    txn[id].delivered = 1;
    txn[id].deliver_cycle = cycle;
    free_die_tag(id);
    result_count[PORT]++;
    if (window_on) window_results++;
    if (int'(cycle - txn[id].first_beat_cycle) > worst_latency) worst_latency = int'(cycle - txn[id].first_beat_cycle);
    if (retire_count_on) begin
      if (retire_skip[PORT] > 0) retire_skip[PORT]--;
      else begin
        retire_units += 2;
        last_retire_cycle = cycle;
      end
    end
  endfunction

  function automatic void receive(logic [255:0] flit);
    logic [7:0] kind = flit[239:232];
    logic [23:0] control = flit[231:208];
    logic [207:0] payload = flit[207:0];
    int posted = int'(control[19:16]);
    int reads = int'(control[15:12]);
    tx_flit_count[PORT]++;

    if (flit[255:240] != flit_crc(flit)) begin
      fail($sformatf("port %0d: transmit flit with bad crc %h", PORT, flit));
      return;
    end
    if (int'(control[23:21]) != PORT || control[11:2] != 10'h000)
      fail($sformatf("port %0d: transmit control field %h", PORT, control));

    if (init_strict[PORT] && !control[20])
      fail($sformatf("port %0d: first flit after core reset is not a credit init (%h)", PORT, flit));
    if (control[20]) begin
      if (kind != KIND_CONTROL) fail($sformatf("port %0d: credit init in a flit of kind %h", PORT, kind));
      if (!init_expected[PORT] && cycle > reset_window_end[PORT])
        fail($sformatf("port %0d: credit init flit without a reset", PORT));
      if (rx_reset_active[PORT]) fail($sformatf("port %0d: credit init while its receive reset is asserted", PORT));
      if (init_strict[PORT] && (posted != QUEUE_DEPTH || reads != QUEUE_DEPTH))
        fail($sformatf("port %0d: credit init after core reset grants %0d and %0d", PORT, posted, reads));
      if (posted > QUEUE_DEPTH || reads > QUEUE_DEPTH)
        fail($sformatf("port %0d: credit init grants %0d and %0d", PORT, posted, reads));
      if (session_seen && control[1:0] == session)
        fail($sformatf("port %0d: credit init opens session %0d again", PORT, control[1:0]));
      session = control[1:0];
      session_seen = 1;
      init_session[PORT] = control[1:0];
      init_expected[PORT] = 0;
      init_strict[PORT] = 0;
      init_deadline[PORT] = 0;
      restart(posted, reads);
    end else begin
      if (session_seen && control[1:0] != session)
        fail($sformatf("port %0d: transmit flit of session %0d after the credit init of session %0d", PORT, control[1:0],
                       session));

      // credits that reach a retraining die are counted again by the init flit
      if (!retraining) begin
        posted_credits += posted;
        read_credits += reads;
      end
      if (linked[PORT] && (posted_credits > QUEUE_DEPTH || read_credits > QUEUE_DEPTH))
        fail($sformatf("port %0d: credits overrun the ingress queues (%0d, %0d)", PORT, posted_credits, read_credits));
    end

    case (kind)
      KIND_CONTROL: begin
        if (payload != '0) fail($sformatf("port %0d: control flit with a payload", PORT));
      end
      KIND_START: begin
        if (result_open) fail($sformatf("port %0d: result starts inside another", PORT));
        result_open = 1;
        result_flits = 1;
        result_head = payload[63:0];
        result_data = '0;
        result_data[143:0] = payload[207:64];
        if (payload[1:0] != 2'(TYPE_COMPLETION) || !payload[3])
          fail($sformatf("port %0d: result header %h is not a completion with data", PORT, payload[63:0]));
      end
      KIND_DATA: begin
        if (!result_open) fail($sformatf("port %0d: data flit outside a result", PORT));
        else if (result_flits == 1) begin
          result_data[351:144] = payload;
          result_flits = 2;
        end else begin
          result_data[511:352] = payload[159:0];
          if (payload[207:160] != '0) fail($sformatf("port %0d: last result flit has bits above the data", PORT));
          result_open = 0;
          deliver();
        end
      end
      default: fail($sformatf("port %0d: transmit flit of kind %h", PORT, kind));
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (core_quiet && tx_valid) fail($sformatf("port %0d: tx_valid while the core is in reset", PORT));
    if (core_quiet) result_open = 0;
    if (tx_valid && tx_ready) receive(tx_data);
    if (init_expected[PORT] && init_deadline[PORT] != 0 && cycle > init_deadline[PORT]) begin
      fail($sformatf("port %0d: no credit init after its reset", PORT));
      init_deadline[PORT] = 0;
    end
  end

endmodule
