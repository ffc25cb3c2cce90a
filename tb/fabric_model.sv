module fabric_model
  import lubina_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_req_valid,
  input  logic [63:0]  fab_req_hdr,
  input  logic [9:0]   fab_req_tag,
  input  logic [255:0] fab_req_data,
  input  logic         fab_req_last,
  output logic         fab_req_ready,
  input  logic         fab_ack_valid,
  input  logic [9:0]   fab_ack_tag,
  output logic         fab_ack_ready,
  output logic         fab_rsp_valid,
  output logic [9:0]   fab_rsp_tag,
  output logic [3:0]   fab_rsp_status,
  output logic [255:0] fab_rsp_data,
  output logic         fab_rsp_last,
  input  logic         fab_rsp_ready,
  output logic         fab_done_valid,
  output logic [9:0]   fab_done_tag,
  input  logic         fab_sync_req,
  output logic         fab_sync_ack
);

  localparam int SYNC_RESET = 0;
  localparam int SYNC_DRAIN = 1;
  localparam int SYNC_ACKED = 2;
  localparam int SYNC_DONE = 3;

  // requests the homes hold, and acknowledgements not yet confirmed
  int answers [$];
  int confirmations [$];
  logic [511:0] memory [logic [45:0]];

  // response on the channel
  bit answer_busy = 0;
  bit answer_stale = 0;
  int answer_id = -1;
  int answer_beat = 0;
  int answer_beats = 0;
  logic [9:0] answer_tag = '0;
  logic [3:0] answer_status = '0;
  logic [511:0] answer_data = '0;
  logic [511:0] answer_junk = '0;

  int done_id = -1;
  bit done_stale = 0;

  // messages of the proxy from before its core reset
  int stale_answer_tags [$];
  int stale_answer_beats [$];
  int stale_done_tags [$];

  // request being received
  bit request_open = 0;
  int request_id = -1;
  logic [9:0] request_tag = '0;
  logic [63:0] request_header = '0;

  int sync_state = SYNC_RESET;
  longint release_cycle = 0;
  longint request_low_cycle = -1;
  bit sync_req_seen = 0;
  bit sync_req_since_release = 0;

  initial begin
    fab_req_ready = 0;
    fab_ack_ready = 0;
    fab_rsp_valid = 0;
    fab_rsp_tag = '0;
    fab_rsp_status = '0;
    fab_rsp_data = '0;
    fab_rsp_last = 0;
    fab_done_valid = 0;
    fab_done_tag = '0;
    fab_sync_ack = 0;
  end

  // requests

  function automatic int match_request(logic [9:0] tag, logic [63:0] header);
    int port = int'(tag[8:6]);
    int id = tag_owner[port][int'(header[11:4])];
    if (ghost_line(header[63:18])) begin
      fail($sformatf("a flit that port %0d had to discard was issued (header %h)", port, header));
      return -1;
    end
    if (id < 0) begin
      fail($sformatf("request tag %h header %h matches no transaction of die %0d", tag, header, port));
      return -1;
    end
    if (header != txn[id].header) begin
      fail($sformatf("request tag %h header %h differs from %s header %h", tag, header, describe(id), txn[id].header));
      return -1;
    end
    if (!txn[id].framed || txn[id].fate == FATE_NEVER || txn[id].fate == FATE_LOST || txn[id].fate == FATE_VOID) begin
      fail($sformatf("request for %s, which the port had to discard (fate %s)", describe(id), txn[id].fate.name()));
      return -1;
    end
    if (txn[id].issued) begin
      fail($sformatf("%s issued twice", describe(id)));
      return -1;
    end
    check_tag_free(tag, id);
    return id;
  endfunction

  // a tag is reused only once the fabric owes it nothing and the stream's head has passed its last owner
  function automatic void check_tag_free(logic [9:0] tag, int id);
    int previous = last_tag_owner[tag];
    int stream_index;
    int other;
    if (int'(tag[5:0]) >= ENTRIES) fail($sformatf("request tag %h names slot %0d of %0d", tag, tag[5:0], ENTRIES));
    if (slot_owner[tag] >= 0) begin
      fail($sformatf("tag %h of %s reused while the fabric owes %s a response or confirmation", tag, describe(id),
                     describe(slot_owner[tag])));
      return;
    end
    if (previous < 0 || !ordered(previous)) return;
    stream_index = txn[previous].port * 2 + txn[previous].stream;
    for (int index = 0; index < posted_open[stream_index].size(); index++) begin
      other = posted_open[stream_index][index];
      if (txn[other].seq < txn[previous].seq && txn[other].fate == FATE_LIVE && !txn[other].confirmed)
        fail($sformatf("tag %h of confirmed %s reused while older %s is unconfirmed", tag, describe(previous),
                       describe(other)));
    end
  endfunction

  // older transactions of the same queue that never showed were lost in a reset
  function automatic void pass_queue(int id);
    int port = txn[id].port;
    int other;
    if (ordered(id)) begin
      while (posted_waiting[port].size() > 0 && posted_waiting[port][0] != id) begin
        other = posted_waiting[port].pop_front();
        if (txn[other].fate == FATE_MAYBE) txn[other].fate = FATE_LOST;
        else if (txn[other].fate == FATE_LIVE) fail($sformatf("%s issued ahead of older %s", describe(id), describe(other)));
      end
      if (posted_waiting[port].size() > 0) void'(posted_waiting[port].pop_front());
    end else begin
      while (read_waiting[port].size() > 0 && read_waiting[port][0] != id) begin
        other = read_waiting[port].pop_front();
        if (txn[other].fate == FATE_MAYBE) txn[other].fate = FATE_LOST;
        else if (txn[other].fate == FATE_LIVE) fail($sformatf("%s issued ahead of older %s", describe(id), describe(other)));
      end
      if (read_waiting[port].size() > 0) void'(read_waiting[port].pop_front());
    end
  endfunction

  // a read waits for every older posted write and completion of its stream, and for older posted writes to its line
  function automatic void check_read_issue(int id);
    int port = txn[id].port;
    int other;
    for (int index = 0; index < posted_waiting[port].size(); index++) begin
      other = posted_waiting[port][index];
      if (txn[other].seq > txn[id].seq) break;
      if (txn[other].fate == FATE_MAYBE) txn[other].fate = FATE_LOST;
      else if (txn[other].fate == FATE_LIVE && txn[other].stream == txn[id].stream)
        fail($sformatf("read %s issued ahead of older %s of its stream", describe(id), describe(other)));
      else if (txn[other].fate == FATE_LIVE && txn[other].kind == TYPE_POSTED && txn[other].line == txn[id].line)
        fail($sformatf("read %s issued ahead of older posted write %s to its line", describe(id), describe(other)));
    end
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < posted_open[port*2+stream].size(); index++) begin
        other = posted_open[port*2+stream][index];
        if (txn[other].seq > txn[id].seq || txn[other].confirmed || txn[other].fate != FATE_LIVE) continue;
        if (stream == txn[id].stream)
          fail($sformatf("read %s issued before older %s of its stream was confirmed", describe(id), describe(other)));
        else if (txn[other].kind == TYPE_POSTED && txn[other].line == txn[id].line)
          fail($sformatf("read %s issued before older posted write %s to its line was confirmed", describe(id),
                         describe(other)));
      end
    end
  endfunction

  function automatic void issue(int id, logic [9:0] tag);
    int port = txn[id].port;
    pass_queue(id);
    if (!ordered(id)) check_read_issue(id);
    if (txn[id].fate == FATE_MAYBE) txn[id].fate = FATE_LIVE;

    // taken after a younger transaction of its own ingress queue
    if (txn[id].seq < newest_issued[port][ordered(id)]) txn[id].reordered = 1;
    else newest_issued[port][ordered(id)] = txn[id].seq;

    if (!port_enabled[port] && cycle - enable_changed[port] > 100)
      fail($sformatf("port %0d issued %s while disabled in PORT_ENABLE", port, describe(id)));
    txn[id].issued = 1;
    txn[id].tag = int'(tag);
    txn[id].issue_cycle = cycle;
    slot_owner[tag] = id;
    last_tag_owner[tag] = id;
    issued_count[port]++;
    if (ordered(id)) begin
      posted_open[port*2+txn[id].stream].push_back(id);
      posted_issued_count[port]++;
      txn[id].respond_at = cycle + random_range(write_latency_min, write_latency_max);
    end else begin
      txn[id].respond_at = cycle + random_range(read_latency_min, read_latency_max);
    end
    txn[id].respond_at += home_extra[home_of(txn[id].line)];
    answers.push_back(id);
  endfunction

  function automatic void take_request();
    int id;
    int beats;
    if (!issue_allowed)
      fail($sformatf("fab_req beat before the fabric synchronization closed (tag %h header %h)", fab_req_tag,
                     fab_req_hdr));
    if (window_on) begin
      window_beats++;
      window_port_beats[fab_req_tag[8:6]]++;
    end
    if (request_open) begin
      request_open = 0;
      if (fab_req_tag != request_tag || fab_req_hdr != request_header)
        fail($sformatf("second request beat changes tag %h or header %h", request_tag, request_header));
      if (!fab_req_last) fail($sformatf("request with tag %h is longer than two beats", fab_req_tag));
      id = request_id;
      if (id < 0) return;
      if (fab_req_data != txn[id].data[511:256]) fail($sformatf("second request beat data differs for %s", describe(id)));
      issue(id, fab_req_tag);
      return;
    end
    if (fab_req_tag[9]) fail($sformatf("request tag %h has its top bit set", fab_req_tag));
    id = match_request(fab_req_tag, fab_req_hdr);
    beats = fab_req_hdr[3] ? 2 : 1;
    if ((beats == 1) != fab_req_last)
      fail($sformatf("request tag %h header %h has last %0d on its first beat", fab_req_tag, fab_req_hdr, fab_req_last));
    if (id >= 0 && txn[id].has_data && fab_req_data != txn[id].data[255:0])
      fail($sformatf("first request beat data differs for %s", describe(id)));
    if (!fab_req_last) begin
      request_open = 1;
      request_id = id;
      request_tag = fab_req_tag;
      request_header = fab_req_hdr;
    end else if (id >= 0) begin
      issue(id, fab_req_tag);
    end
  endfunction

  // acknowledgements, each taking effect at its home

  function automatic void take_ack();
    int id = slot_owner[fab_ack_tag];
    int other;
    int stream_index;
    if (!issue_allowed) fail($sformatf("fab_ack with tag %h before the fabric synchronization closed", fab_ack_tag));
    if (id < 0) begin
      fail($sformatf("acknowledgement tag %h matches no outstanding request", fab_ack_tag));
      return;
    end
    if (!ordered(id)) begin
      fail($sformatf("acknowledgement of read %s", describe(id)));
      return;
    end
    if (!txn[id].responded || txn[id].acked) begin
      fail($sformatf("acknowledgement of %s before its response, or a second one", describe(id)));
      return;
    end
    stream_index = txn[id].port * 2 + txn[id].stream;
    for (int index = 0; index < posted_open[stream_index].size(); index++) begin
      other = posted_open[stream_index][index];
      if (txn[other].seq < txn[id].seq && txn[other].kind == TYPE_POSTED && !txn[other].confirmed
          && txn[other].fate == FATE_LIVE)
        fail($sformatf("acknowledgement of %s ahead of unconfirmed older posted write %s", describe(id), describe(other)));
    end
    txn[id].acked = 1;
    txn[id].ack_cycle = cycle;
    txn[id].applied = 1;
    if (txn[id].kind == TYPE_POSTED) memory[txn[id].line] = txn[id].data;
    if (txn[id].probe_on)
      txn[id].probe_view = memory.exists(txn[id].probe_line) ? memory[txn[id].probe_line] : line_default(txn[id].probe_line);
    txn[id].done_at = cycle + (txn[id].confirm_delay >= 0 ? txn[id].confirm_delay : random_range(done_min, done_max));
    confirmations.push_back(id);
    ack_count++;
    if (retire_count_on) begin
      retire_units++;
      last_retire_cycle = cycle;
    end
  endfunction

  // responses

  function automatic void answer_taken();
    int id = answer_id;
    if (answer_stale) begin
      answer_beat++;
      if (answer_beat == answer_beats) answer_busy = 0;
      return;
    end
    if (answer_beat == 0) txn[id].first_beat_cycle = cycle;
    answer_beat++;
    if (answer_beat == answer_beats) begin
      answer_busy = 0;
      txn[id].responded = 1;
      if (!ordered(id)) slot_owner[txn[id].tag] = -1;
    end
  endfunction

  // a read is performed when its home answers, so every older posted write to its line must have taken effect
  function automatic void perform(int id);
    int port = txn[id].port;
    int other;
    answer_busy = 1;
    answer_stale = 0;
    answer_id = id;
    answer_tag = 10'(txn[id].tag);
    answer_beat = 0;
    if (ordered(id)) begin
      answer_beats = 1;
      answer_status = 4'(random32());
      answer_data = random512();
      return;
    end
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < posted_open[port*2+stream].size(); index++) begin
        other = posted_open[port*2+stream][index];
        if (txn[other].kind == TYPE_POSTED && txn[other].line == txn[id].line && txn[other].seq < txn[id].seq
            && !txn[other].applied && txn[other].fate == FATE_LIVE)
          fail($sformatf("read %s performed before older posted write %s took effect", describe(id), describe(other)));
      end
    end
    answer_beats = 2;
    answer_status = chance(85) ? 4'h0 : 4'(random_range(1, 15));
    answer_data = memory.exists(txn[id].line) ? memory[txn[id].line] : line_default(txn[id].line);
    txn[id].status = answer_status;
    txn[id].result = answer_data;
  endfunction

  function automatic void pick_answer();
    int chosen = -1;
    int chosen_index = -1;
    int count = 0;
    int id;
    for (int index = 0; index < answers.size(); index++) begin
      id = answers[index];
      if (txn[id].respond_at > cycle || hold_response[txn[id].port] || txn[id].hold_answer) continue;
      if (answer_slice >= 0 && (ordered(id) || slice_of(txn[id].tag) != answer_slice)) continue;
      count++;
      if (response_policy == 0 && random_range(1, count) == 1
          || response_policy == 1 && (chosen < 0 || txn[id].issue_cycle >= txn[chosen].issue_cycle)
          || response_policy == 2 && chosen < 0) begin
        chosen = id;
        chosen_index = index;
      end
    end
    if (chosen < 0) return;
    answers.delete(chosen_index);
    perform(chosen);
  endfunction

  function automatic void drive_answer();
    if (!answer_busy && sync_state == SYNC_DRAIN && stale_answer_tags.size() > 0) begin
      answer_busy = 1;
      answer_stale = 1;
      answer_id = -1;
      answer_tag = 10'(stale_answer_tags.pop_front());
      answer_beats = stale_answer_beats.pop_front();
      answer_beat = 0;
      answer_status = 4'(random32());
      answer_data = random512();
    end else if (!answer_busy && issue_allowed) begin
      pick_answer();
    end
    fab_rsp_valid = answer_busy;
    if (answer_busy) begin
      fab_rsp_tag = answer_tag;
      fab_rsp_status = answer_status;
      fab_rsp_data = answer_beat == 0 ? answer_data[255:0] : answer_data[511:256];
      fab_rsp_last = answer_beat == answer_beats - 1;
    end else begin
      fab_rsp_tag = 10'(random32());
      fab_rsp_status = 4'(random32());
      answer_junk = random512();
      fab_rsp_data = answer_junk[255:0];
      fab_rsp_last = random32() % 2 == 1;
    end
  endfunction

  // confirmations

  function automatic void done_taken();
    int id = done_id;
    int stream_index;
    if (done_stale || id < 0) return;
    txn[id].confirmed = 1;
    txn[id].confirm_cycle = cycle;
    stream_index = txn[id].port * 2 + txn[id].stream;
    for (int index = 0; index < posted_open[stream_index].size(); index++) begin
      if (posted_open[stream_index][index] == id) begin
        posted_open[stream_index].delete(index);
        break;
      end
    end
    slot_owner[txn[id].tag] = -1;
    free_die_tag(id);
  endfunction

  function automatic void drive_done();
    int chosen = -1;
    int chosen_index = -1;
    int count = 0;
    int id;
    fab_done_valid = 0;
    done_id = -1;
    done_stale = 0;
    if (sync_state == SYNC_DRAIN && stale_done_tags.size() > 0) begin
      fab_done_valid = 1;
      fab_done_tag = 10'(stale_done_tags.pop_front());
      done_stale = 1;
      return;
    end
    if (issue_allowed) begin
      for (int index = 0; index < confirmations.size(); index++) begin
        id = confirmations[index];
        if (txn[id].done_at > cycle || hold_done[txn[id].port] || txn[id].hold_confirm) continue;
        count++;
        if (done_policy == 0 && random_range(1, count) == 1
            || done_policy == 1 && (chosen < 0 || txn[id].ack_cycle >= txn[chosen].ack_cycle)) begin
          chosen = id;
          chosen_index = index;
        end
      end
    end
    if (chosen < 0) begin
      fab_done_tag = 10'(random32());
      return;
    end
    confirmations.delete(chosen_index);
    fab_done_valid = 1;
    fab_done_tag = 10'(txn[chosen].tag);
    done_id = chosen;
  endfunction

  // at a core reset the homes drop the proxy's work, and some of it is still on its way back

  function automatic void flush();
    int id;
    fabric_flush = 0;
    issue_allowed = 0;
    sync_done = 0;
    if (answer_busy && !answer_stale) answer_stale = 1;
    for (int index = 0; index < answers.size(); index++) begin
      id = answers[index];
      if (stale_all || chance(60)) begin
        stale_answer_tags.push_back(txn[id].tag);
        stale_answer_beats.push_back(ordered(id) ? 1 : 2);
      end
    end
    for (int index = 0; index < confirmations.size(); index++) begin
      if (stale_all || chance(60)) stale_done_tags.push_back(txn[confirmations[index]].tag);
    end
    answers.delete();
    confirmations.delete();
    request_open = 0;
  endfunction

  function automatic void track_reset();
    if (!core_rst_n) begin
      if (sync_state != SYNC_RESET) begin
        sync_state = SYNC_RESET;
        fab_sync_ack = 0;
      end
    end else if (sync_state == SYNC_RESET) begin
      sync_state = SYNC_DRAIN;
      release_cycle = cycle;
      sync_req_since_release = 0;
      if (fabricate_stale) begin
        stale_done_tags.push_front(int'({4'b0000, 6'(random32())}));
        stale_answer_tags.push_front(int'({1'b0, 3'(random32()), 6'(random32())}));
        stale_answer_beats.push_front(2);
      end
    end
  endfunction

  function automatic void drive_sync();
    case (sync_state)
      SYNC_DRAIN: begin
        if (sync_req_seen && stale_answer_tags.size() == 0 && stale_done_tags.size() == 0 && !answer_busy
            && cycle >= release_cycle + sync_ack_delay) begin
          fab_sync_ack = 1;
          sync_state = SYNC_ACKED;
          request_low_cycle = -1;
        end
      end
      SYNC_ACKED: begin
        if (!sync_req_seen && request_low_cycle < 0) request_low_cycle = cycle;
        if (!sync_req_seen && cycle >= request_low_cycle + sync_drop_delay) begin
          fab_sync_ack = 0;
          sync_state = SYNC_DONE;
        end
      end
      SYNC_DONE: fab_sync_ack = stray_sync_ack;
      default: fab_sync_ack = 0;
    endcase
  endfunction

  function automatic void sample_sync();
    sync_req_seen = fab_sync_req;
    if (fab_sync_req) sync_req_since_release = 1;
    if (sync_state == SYNC_DONE && !sync_done) begin
      issue_allowed = 1;
      sync_done = 1;
      sync_done_cycle = cycle;
      release_void_tags();
    end
    if (sync_state == SYNC_DRAIN && !sync_req_since_release && cycle == release_cycle + 40)
      fail("no fab_sync_req within 40 cycles of the core reset release");
    if (sync_state == SYNC_DONE && fab_sync_req) fail("fab_sync_req raised again without a core reset");
    if (sync_state == SYNC_DRAIN && sync_req_since_release && !fab_sync_req)
      fail("fab_sync_req fell before fab_sync_ack rose");
    if (sync_state == SYNC_ACKED && request_low_cycle >= 0 && fab_sync_req)
      fail("fab_sync_req rose again while fab_sync_ack was high");
  endfunction

  // fab_rsp_ready against the rule for a full result store write queue

  bit ready_before = 0;
  longint read_beat_cycle [4] = '{-100, -100, -100, -100};
  int read_beat_slice [4];
  longint core_low_cycle = 0;
  bit request_stalled = 0;
  bit stretch_open = 0;
  bit stretch_timed = 0;
  longint stretch_start = 0;
  bit [SLICES-1:0] stretch_slices = '0;
  int stretch_writes = 0;
  int first_write_slice = -1;

  function automatic bit first_request_beat();
    return fab_req_valid && fab_req_ready && !request_open;
  endfunction

  function automatic void check_rsp_ready(bit read_beat);
    bit [SLICES-1:0] recent = '0;
    int length;
    if (!core_rst_n) begin
      core_low_cycle = cycle;
      request_stalled = 0;
      stretch_open = 0;
    end
    if (fab_req_valid && !fab_req_ready) request_stalled = 1;

    // a fall needs a read beat taken in one of the three cycles before
    for (int index = 0; index < 4; index++)
      if (read_beat_cycle[index] >= cycle - 3) recent[read_beat_slice[index]] = 1;
    if (ready_before && !fab_rsp_ready && cycle > core_low_cycle + 4) begin
      if (recent == '0) fail("fab_rsp_ready fell with no read beat taken in the three cycles before");
      stretch_open = 1;
      stretch_timed = !request_stalled;
      stretch_start = cycle;
      stretch_slices = recent;
      stretch_writes = first_write_slice >= 0 && recent[first_write_slice] ? 1 : 0;
    end

    // With fab_req_ready high, the attributes of a new transaction are written one cycle before its first beat
    // shows on fab_req, so each attribute write that can hold a stalled beat's queue is counted from there.
    if (stretch_open && first_request_beat() && stretch_slices[slice_of(int'(fab_req_tag))]) stretch_writes++;
    if (stretch_open && fab_rsp_ready) begin
      stretch_open = 0;
      length = int'(cycle - stretch_start);
      if (stretch_timed && !request_stalled) begin
        if (window_on) window_ready_stretches++;
        if (length > 3 + stretch_writes)
          fail($sformatf("fab_rsp_ready low for %0d cycles after a read beat, with %0d attribute writes to its slice",
                         length, stretch_writes));
      end
    end

    first_write_slice = first_request_beat() ? slice_of(int'(fab_req_tag)) : -1;
    if (read_beat) begin
      read_beat_cycle[cycle % 4] = cycle;
      read_beat_slice[cycle % 4] = slice_of(int'(answer_tag));
    end
    ready_before = fab_rsp_ready;
  endfunction

  function automatic logic ready_in(int mode);
    case (mode)
      0: return 1'b1;
      1: return chance(80);
      3: return chance(50);
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    // outputs of the proxy first, so that an input of this edge never excuses them
    if (core_quiet && (fab_req_valid || fab_ack_valid || fab_rsp_ready))
      fail($sformatf("fabric handshake active while the core is in reset (req %0d ack %0d rsp_ready %0d)", fab_req_valid,
                     fab_ack_valid, fab_rsp_ready));
    check_rsp_ready(fab_rsp_valid && fab_rsp_ready && answer_busy && !answer_stale && answer_beats == 2);
    if (fab_req_valid && fab_req_ready) take_request();
    if (fab_ack_valid && fab_ack_ready) take_ack();
    if (fab_rsp_valid && fab_rsp_ready) answer_taken();
    if (fab_done_valid) done_taken();
    if (window_on && !fab_rsp_ready) window_ready_low++;
    if (window_on && fab_rsp_valid && !fab_rsp_ready) window_rsp_stalled++;
    sample_sync();
  end

  always @(negedge core_clk) begin
    if (fabric_flush) flush();
    track_reset();
    fab_req_ready = links_open && ready_in(request_ready_mode);
    fab_ack_ready = links_open && ready_in(ack_ready_mode);
    drive_answer();
    drive_done();
    drive_sync();
  end

endmodule
