package lfib_model_pkg;

  // SIZES AND CODES
  localparam int LABEL_ENTRIES = 8192;
  localparam int GROUP_SLOTS = 2048;
  localparam int PORTS = 64;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam bit [1:0] OP_SWAP = 2'd0;
  localparam bit [1:0] OP_POP = 2'd1;
  localparam bit [1:0] OP_PUNT = 2'd2;
  localparam bit [1:0] OP_DROP = 2'd3;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_REVISION = 16'h0004;
  localparam bit [15:0] REG_WIN_BASE = 16'h0008;
  localparam bit [15:0] REG_WIN_SIZE = 16'h000C;
  localparam bit [15:0] REG_ERR_INJECT = 16'h0010;
  localparam bit [15:0] REG_WALK_STATUS = 16'h0014;
  localparam bit [15:0] REG_WALK_COUNT = 16'h0018;
  localparam bit [15:0] REG_LABEL_CORRECTED = 16'h0020;
  localparam bit [15:0] REG_LABEL_UNCORRECTABLE = 16'h0024;
  localparam bit [15:0] REG_LABEL_ERROR_ADDR = 16'h0028;
  localparam bit [15:0] REG_GROUP_CORRECTED = 16'h0030;
  localparam bit [15:0] REG_GROUP_UNCORRECTABLE = 16'h0034;
  localparam bit [15:0] REG_GROUP_ERROR_ADDR = 16'h0038;
  localparam bit [15:0] REG_PORT_STATE = 16'h0040;
  localparam bit [15:0] REG_PENDING = 16'h0048;
  localparam bit [15:0] REG_NUM_GROUPS = 16'h0050;
  localparam bit [15:0] REG_LIST_HEAD = 16'h0400;
  localparam bit [15:0] REG_SELECTOR = 16'h0600;
  localparam bit [15:0] REG_HOLDOFF = 16'h0800;
  localparam bit [15:0] REG_GROUP = 16'h4000;
  localparam bit [15:0] REG_LABEL = 16'h8000;

  localparam bit [31:0] ID_VALUE = 32'h4C46_4942;
  localparam bit [31:0] LIST_EMPTY = 32'h0001_0000;
  localparam bit [31:0] ERR_INJECT_MASK = 32'h0003_7F7F;

  // ENTRY FIELDS
  function automatic bit [31:0] label_entry(bit valid, bit [19:0] out_label, bit reserved, bit [9:0] group);
    return {valid, out_label, reserved, group};
  endfunction

  function automatic bit [56:0] group_entry(bit [11:0] primary_hop, bit [11:0] backup_hop,
                                            bit [5:0] primary_port, bit [5:0] backup_port,
                                            bit [9:0] link, bit last, bit valid, bit [8:0] reserved);
    return {reserved, valid, last, link, backup_port, primary_port, backup_hop, primary_hop};
  endfunction

  function automatic bit [15:0] label_addr(int index);
    return REG_LABEL + 16'(4 * index);
  endfunction

  function automatic bit [15:0] group_addr(int group, bit high);
    return REG_GROUP + 16'(8 * group) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [31:0] inject_word(int position_a, int position_b, bit [1:0] copies);
    bit [31:0] word = 0;
    if (position_a >= 0) word[6:0] = {1'b1, 6'(position_a)};
    if (position_b >= 0) word[14:8] = {1'b1, 6'(position_b)};
    word[17:16] = copies;
    return word;
  endfunction

  // MODEL STATE TYPES
  typedef struct packed {
    bit known;
    bit [56:0] data;
    bit [63:0] flip0;  // flipped codeword bits in the lane-0 copy
    bit [63:0] flip1;
  } entry_t;

  // A table write that may or may not have committed for requests in [lo, hi)
  typedef struct {
    bit is_group;
    int index;
    entry_t old_entry;
    entry_t new_entry;
    longint lo;
    longint hi;
    longint first_new;
    longint last_old;
  } window_t;

  typedef struct {
    bit [1:0] op;
    bit [19:0] label;
    bit [11:0] hop;
    bit unknown;
    bit label_corrected;
    bit label_uncorrectable;
    bit group_corrected;
    bit group_uncorrectable;
    int label_index;
    int group_index;
    int label_version;
    int group_version;
    int group_window;
  } outcome_t;

  class lfib_model;

    // CONFIGURATION
    int num_groups;
    int revision;

    // TABLES AND SELECTORS
    entry_t label_table[LABEL_ENTRIES];
    entry_t group_table[GROUP_SLOTS];
    window_t windows[$];
    bit selector_now[GROUP_SLOTS];
    bit selector_before[GROUP_SLOTS];
    longint selector_lo[GROUP_SLOTS];
    longint selector_hi[GROUP_SLOTS];

    // REGISTERS
    bit [19:0] win_base;
    bit [13:0] win_size;
    bit [31:0] err_inject;
    bit walk_error;
    bit [1:0] walk_cause;
    bit [5:0] walk_port;
    bit [9:0] walk_group;
    bit [15:0] walk_count;
    bit [15:0] label_corrected;
    bit [15:0] label_uncorrectable;
    bit [31:0] label_error_addr;
    bit [15:0] group_corrected;
    bit [15:0] group_uncorrectable;
    bit [31:0] group_error_addr;
    bit [63:0] port_up;
    bit [63:0] pending;
    longint pending_from;
    bit [31:0] list_head[PORTS];
    bit [31:0] holdoff[PORTS];
    bit [31:0] staged_low;
    bit walks_open;
    int reset_count;

    // WRITE IN FLIGHT
    bit write_is_table;
    int write_windows[$];
    int write_group;
    bit write_selector_now;
    bit write_selector_before;
    longint write_selector_lo;
    longint write_selector_hi;
    int write_reset_count;

    // LAST LOOKUP AND WALK
    outcome_t outcomes[$];
    bit copy_asymmetric;  // an entry of the last lookup is uncorrectable in one copy only
    int walk_groups[$];
    string problem;

    function new();
      for (int i = 0; i < LABEL_ENTRIES; i++) label_table[i] = '0;
      for (int g = 0; g < GROUP_SLOTS; g++) group_table[g] = '0;
      num_groups = 1024;
      revision = 1;
      staged_low = 0;
      reset_count = 0;
      write_is_table = 0;
      write_group = -1;
      copy_asymmetric = 0;
      problem = "";
      reset_core();
    endfunction

    // RESETS
    function void reset_core();
      win_base = 0;
      win_size = 0;
      err_inject = 0;
      walk_error = 0;
      walk_cause = 0;
      walk_port = 0;
      walk_group = 0;
      walk_count = 0;
      label_corrected = 0;
      label_uncorrectable = 0;
      label_error_addr = 0;
      group_corrected = 0;
      group_uncorrectable = 0;
      group_error_addr = 0;
      port_up = '1;
      pending = 0;
      pending_from = NEVER;
      for (int p = 0; p < PORTS; p++) begin
        list_head[p] = LIST_EMPTY;
        holdoff[p] = 0;
      end
      for (int g = 0; g < GROUP_SLOTS; g++) begin
        selector_now[g] = 0;
        selector_before[g] = 0;
        selector_lo[g] = 0;
        selector_hi[g] = 0;
      end
      walks_open = 0;
      reset_count++;
    endfunction

    // DECODING
    static function int flips(bit [63:0] mask);
      return $countones(mask);
    endfunction

    function bit uncorrectable_both(entry_t e);
      return flips(e.flip0) >= 2 && flips(e.flip1) >= 2;
    endfunction

    function bit [63:0] inject_mask(bit is_group, bit [1:0] copy);
      bit [63:0] mask = 0;
      bit [1:0] copies = err_inject[17:16];
      if (copies == 0) copies = 2'b11;
      if (!copies[copy]) return 0;
      if (err_inject[6]) mask[err_inject[5:0]] = ~mask[err_inject[5:0]];
      if (err_inject[14]) mask[err_inject[13:8]] = ~mask[err_inject[13:8]];
      if (!is_group) mask &= 64'h0000_007F_FFFF_FFFF;
      return mask;
    endfunction

    // The kept half is the other entry of the 128-bit word (group g ^ 2). A write repairs it
    // unless it is uncorrectable in both copies.
    function entry_t kept_after_write(entry_t e);
      if (!e.known) return e;
      if (flips(e.flip0) <= 1 || flips(e.flip1) <= 1) begin
        e.flip0 = 0;
        e.flip1 = 0;
      end else begin
        e.flip0 = e.flip1;
      end
      return e;
    endfunction

    // VERSIONS SEEN BY A REQUEST
    function int versions(bit is_group, int index, longint cycle,
                          output entry_t first, output entry_t second, output int window);
      window = -1;
      second = '0;
      for (int i = 0; i < windows.size(); i++) begin
        if (windows[i].is_group == is_group && windows[i].index == index && cycle < windows[i].hi) begin
          window = i;
          first = windows[i].old_entry;
          if (cycle < windows[i].lo) return 1;
          if (cycle >= windows[i].first_new) begin
            first = windows[i].new_entry;
            return 1;
          end
          if (cycle <= windows[i].last_old) return 1;
          second = windows[i].new_entry;
          return 2;
        end
      end
      first = is_group ? group_table[index] : label_table[index];
      return 1;
    endfunction

    function int selector_values(int group, longint cycle, output bit first, output bit second);
      second = 0;
      if (cycle < selector_lo[group]) begin
        first = selector_before[group];
        return 1;
      end
      if (cycle < selector_hi[group]) begin
        first = 0;
        second = 1;
        return 2;
      end
      first = selector_now[group];
      return 1;
    endfunction

    function void selector_change(int group, bit value, longint lo, longint hi);
      if (selector_hi[group] > lo - 16) begin
        if (lo < selector_lo[group]) selector_lo[group] = lo;
      end else begin
        selector_before[group] = selector_now[group];
        selector_lo[group] = lo;
      end
      selector_hi[group] = hi;
      selector_now[group] = value;
    endfunction

    // LOOKUP
    function void add_outcome(outcome_t o);
      outcomes.push_back(o);
    endfunction

    function void note_copies(entry_t e);
      if (e.known && ((flips(e.flip0) >= 2) != (flips(e.flip1) >= 2))) copy_asymmetric = 1;
    endfunction

    function void group_outcomes(int lane, outcome_t base, bit [19:0] out_label, int group, longint cycle);
      entry_t versions_seen[2];
      int count;
      int window;
      count = versions(1, group, cycle, versions_seen[0], versions_seen[1], window);
      for (int b = 0; b < count; b++) begin
        entry_t e = versions_seen[b];
        outcome_t o = base;
        int bad;
        note_copies(e);
        o.group_index = group;
        o.group_version = (count == 2) ? b : -1;
        o.group_window = (count == 2) ? window : -1;
        if (!e.known) begin
          o.unknown = 1;
          add_outcome(o);
          continue;
        end
        bad = flips(lane ? e.flip1 : e.flip0);
        if (bad >= 2) begin
          o.group_uncorrectable = 1;
          add_outcome(o);
          continue;
        end
        o.group_corrected = (bad == 1);
        if (!e.data[47]) begin
          add_outcome(o);
          continue;
        end
        begin
          bit selector[2];
          int choices = selector_values(group, cycle, selector[0], selector[1]);
          for (int s = 0; s < choices; s++) begin
            outcome_t r = o;
            r.op = (out_label == 20'd3) ? OP_POP : OP_SWAP;
            r.label = out_label;
            r.hop = selector[s] ? e.data[23:12] : e.data[11:0];
            add_outcome(r);
          end
        end
      end
    endfunction

    function void predict(int lane, bit [31:0] shim, longint cycle);
      bit [19:0] label = shim[31:12];
      bit [19:0] offset = label - win_base;
      int size = (win_size > 14'd8192) ? 8192 : int'(win_size);
      outcome_t punt;
      outcomes.delete();
      copy_asymmetric = 0;
      punt.op = OP_PUNT;
      punt.label = 0;
      punt.hop = 0;
      punt.unknown = 0;
      punt.label_corrected = 0;
      punt.label_uncorrectable = 0;
      punt.group_corrected = 0;
      punt.group_uncorrectable = 0;
      punt.label_index = -1;
      punt.group_index = -1;
      punt.label_version = -1;
      punt.group_version = -1;
      punt.group_window = -1;
      if (label < 20'd16 || label < win_base || int'(offset) >= size) begin
        add_outcome(punt);
        return;
      end
      begin
        entry_t versions_seen[2];
        int window;
        int count = versions(0, int'(offset), cycle, versions_seen[0], versions_seen[1], window);
        for (int a = 0; a < count; a++) begin
          entry_t e = versions_seen[a];
          outcome_t o = punt;
          int bad;
          note_copies(e);
          o.op = OP_DROP;
          o.label_index = int'(offset);
          o.label_version = (count == 2) ? a : -1;
          if (!e.known) begin
            o.unknown = 1;
            add_outcome(o);
            continue;
          end
          bad = flips(lane ? e.flip1 : e.flip0);
          if (bad >= 2) begin
            o.label_uncorrectable = 1;
            add_outcome(o);
            continue;
          end
          o.label_corrected = (bad == 1);
          if (!e.data[31] || e.data[10] || int'(e.data[9:0]) >= num_groups) begin
            add_outcome(o);
            continue;
          end
          group_outcomes(lane, o, e.data[30:11], int'(e.data[9:0]), cycle);
        end
      end
    endfunction

    static function string show(bit [1:0] op, bit [19:0] label, bit [11:0] hop);
      string name[4] = '{"SWAP", "POP", "PUNT", "DROP"};
      return $sformatf("%s label %0d hop %0d", name[op], label, hop);
    endfunction

    function void count_errors(int lane, outcome_t o);
      if (o.label_corrected && label_corrected != 16'hFFFF) label_corrected++;
      if (o.label_uncorrectable) begin
        if (label_uncorrectable != 16'hFFFF) label_uncorrectable++;
        label_error_addr = {1'b1, 14'd0, 1'(lane), 3'd0, 13'(o.label_index)};
      end
      if (o.group_corrected && group_corrected != 16'hFFFF) group_corrected++;
      if (o.group_uncorrectable) begin
        if (group_uncorrectable != 16'hFFFF) group_uncorrectable++;
        group_error_addr = {1'b1, 14'd0, 1'(lane), 6'd0, 10'(o.group_index)};
      end
    endfunction

    // Checks one result. Lane 1 must be checked before lane 0 for the same cycle,
    // because lane 0 wins the error address capture.
    function bit check_lookup(int lane, bit [31:0] shim, longint cycle,
                              bit [1:0] op, bit [19:0] label, bit [11:0] hop,
                              output string expected);
      int matched = -1;
      bit label_old = 0;
      bit label_new = 0;
      bit group_old = 0;
      bit group_new = 0;
      int label_window = -1;
      int group_window = -1;
      entry_t unused_first;
      entry_t unused_second;
      predict(lane, shim, cycle);
      expected = "";
      foreach (outcomes[i]) begin
        if (outcomes[i].unknown) begin
          expected = $sformatf("an entry never written (label index %0d, group %0d)",
                               outcomes[i].label_index, outcomes[i].group_index);
          return 0;
        end
        if (i > 0) expected = {expected, " or "};
        expected = {expected, show(outcomes[i].op, outcomes[i].label, outcomes[i].hop)};
        if (outcomes[i].op == op && outcomes[i].label == label && outcomes[i].hop == hop) begin
          if (matched < 0) matched = i;
          if (outcomes[i].label_version == 0) label_old = 1;
          if (outcomes[i].label_version == 1) label_new = 1;
          if (outcomes[i].group_version == 0) group_old = 1;
          if (outcomes[i].group_version == 1) group_new = 1;
          if (outcomes[i].group_window >= 0) group_window = outcomes[i].group_window;
        end
      end
      if (matched < 0) return 0;
      count_errors(lane, outcomes[matched]);

      // Commits are ordered, so once a request has seen the new entry every later one must
      if (outcomes[matched].label_index >= 0) begin
        void'(versions(0, outcomes[matched].label_index, cycle, unused_first, unused_second, label_window));
        if (label_window >= 0) begin
          if (label_new && !label_old && cycle < windows[label_window].first_new)
            windows[label_window].first_new = cycle;
          if (label_old && !label_new && cycle > windows[label_window].last_old)
            windows[label_window].last_old = cycle;
        end
      end
      if (group_window >= 0 && !(label_old && label_new)) begin
        if (group_new && !group_old && cycle < windows[group_window].first_new)
          windows[group_window].first_new = cycle;
        if (group_old && !group_new && cycle > windows[group_window].last_old)
          windows[group_window].last_old = cycle;
      end
      return 1;
    endfunction

    // TABLE WRITES
    function int open_window(bit is_group, int index, entry_t old_entry, entry_t new_entry, longint lo);
      window_t w;
      w.is_group = is_group;
      w.index = index;
      w.old_entry = old_entry;
      w.new_entry = new_entry;
      w.lo = lo - 8;
      w.hi = NEVER;
      w.first_new = NEVER;
      w.last_old = -1;
      windows.push_back(w);
      return windows.size() - 1;
    endfunction

    function void drop_old_windows(longint cycle);
      while (windows.size() > 0 && windows[0].hi < cycle - 32) begin
        void'(windows.pop_front());
        foreach (write_windows[i]) write_windows[i]--;
      end
    endfunction

    static function bit [15:0] word_address(bit [15:0] address);
      return address & 16'hFFFC;
    endfunction

    function bit is_group_address(bit [15:0] address, output int group, output bit high);
      bit [15:0] a = word_address(address);
      group = int'((a - REG_GROUP) >> 3);
      high = a[2];
      return a >= REG_GROUP && a < REG_LABEL;
    endfunction

    function bit is_table_write(bit [15:0] address);
      int group;
      bit high;
      if (word_address(address) >= REG_LABEL) return 1;
      if (is_group_address(address, group, high)) return high && group < num_groups;
      return 0;
    endfunction

    // Response that the map gives to a write, apart from time-outs and resets
    function bit [1:0] write_response(bit [15:0] address, bit [3:0] strobe);
      bit [15:0] a = word_address(address);
      int group;
      bit high;
      if (strobe != 4'hF) return RESP_SLVERR;
      if (is_group_address(address, group, high)) return (group < num_groups) ? RESP_OKAY : RESP_SLVERR;
      if (a >= REG_LABEL) return RESP_OKAY;
      if (a >= REG_LIST_HEAD && a < REG_LIST_HEAD + 16'h100) return RESP_OKAY;
      if (a >= REG_HOLDOFF && a < REG_HOLDOFF + 16'h100) return RESP_OKAY;
      case (a)
        REG_WIN_BASE, REG_WIN_SIZE, REG_ERR_INJECT, REG_WALK_STATUS,
        REG_LABEL_CORRECTED, REG_LABEL_UNCORRECTABLE, REG_LABEL_ERROR_ADDR,
        REG_GROUP_CORRECTED, REG_GROUP_UNCORRECTABLE, REG_GROUP_ERROR_ADDR: return RESP_OKAY;
        default: return RESP_SLVERR;
      endcase
    endfunction

    function void set_pending(int port, longint cycle);
      pending[port] = 1;
      if (cycle < pending_from) pending_from = cycle;
    endfunction

    // Called when the write is issued. Table writes open windows at once.
    function void write_begin(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, longint cycle);
      int group;
      bit high;
      write_is_table = 0;
      write_windows.delete();
      write_group = -1;
      write_reset_count = reset_count;
      if (write_response(address, strobe) != RESP_OKAY || !is_table_write(address)) return;
      drop_old_windows(cycle);
      write_is_table = 1;
      if (word_address(address) >= REG_LABEL) begin
        int index = int'((word_address(address) - REG_LABEL) >> 2);
        entry_t e;
        e.known = 1;
        e.data = {25'd0, data};
        e.flip0 = inject_mask(0, 0);
        e.flip1 = inject_mask(0, 1);
        write_windows.push_back(open_window(0, index, label_table[index], e, cycle));
        label_table[index] = e;
      end else begin
        entry_t e;
        entry_t kept;
        int kept_group;
        void'(is_group_address(address, group, high));
        kept_group = group ^ 2;
        e.known = 1;
        e.data = {data[24:0], staged_low};
        e.flip0 = inject_mask(1, 0);
        e.flip1 = inject_mask(1, 1);
        write_windows.push_back(open_window(1, group, group_table[group], e, cycle));
        group_table[group] = e;
        kept = kept_after_write(group_table[kept_group]);
        if (kept != group_table[kept_group]) begin
          write_windows.push_back(open_window(1, kept_group, group_table[kept_group], kept, cycle));
          group_table[kept_group] = kept;
        end
        write_group = group;
        write_selector_now = selector_now[group];
        write_selector_before = selector_before[group];
        write_selector_lo = selector_lo[group];
        write_selector_hi = selector_hi[group];
        selector_change(group, !port_up[e.data[29:24]], cycle - 8, NEVER);
      end
    endfunction

    // Called with the B response. A table write that failed is taken back.
    function void write_end(bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                            bit [1:0] response, longint cycle);
      bit [15:0] a = word_address(address);
      int group;
      bit high;
      if (write_is_table) begin
        foreach (write_windows[i]) begin
          int w = write_windows[i];
          if (response == RESP_OKAY) begin
            windows[w].hi = cycle;
          end else begin
            if (windows[w].is_group) group_table[windows[w].index] = windows[w].old_entry;
            else label_table[windows[w].index] = windows[w].old_entry;
            windows[w].new_entry = windows[w].old_entry;
            windows[w].hi = cycle;
          end
        end
        if (write_group >= 0) begin
          if (reset_count != write_reset_count) begin
            selector_hi[write_group] = 0;
          end else if (response == RESP_OKAY) begin
            selector_hi[write_group] = cycle;
            if (!port_up[group_table[write_group].data[29:24]])
              set_pending(int'(group_table[write_group].data[29:24]), cycle);
          end else begin
            selector_now[write_group] = write_selector_now;
            selector_before[write_group] = write_selector_before;
            selector_lo[write_group] = write_selector_lo;
            selector_hi[write_group] = write_selector_hi;
          end
        end
        if (response == RESP_OKAY) err_inject = 0;
        return;
      end
      if (response != RESP_OKAY) return;
      if (is_group_address(address, group, high)) begin
        if (!high) staged_low = data;
        return;
      end
      if (a >= REG_LIST_HEAD && a < REG_LIST_HEAD + 16'h100) begin
        int port = int'((a - REG_LIST_HEAD) >> 2);
        list_head[port] = data & 32'h0001_03FF;
        if (!port_up[port]) set_pending(port, cycle);
        return;
      end
      if (a >= REG_HOLDOFF && a < REG_HOLDOFF + 16'h100) begin
        if (revision >= 2) holdoff[int'((a - REG_HOLDOFF) >> 2)] = data & 32'hFFFF;
        return;
      end
      case (a)
        REG_WIN_BASE: win_base = data[19:0];
        REG_WIN_SIZE: win_size = data[13:0];
        REG_ERR_INJECT: err_inject = data & ERR_INJECT_MASK;
        REG_WALK_STATUS: if (data[1]) walk_error = 0;
        REG_LABEL_CORRECTED: label_corrected = 0;
        REG_LABEL_UNCORRECTABLE: label_uncorrectable = 0;
        REG_LABEL_ERROR_ADDR: label_error_addr = 0;
        REG_GROUP_CORRECTED: group_corrected = 0;
        REG_GROUP_UNCORRECTABLE: group_uncorrectable = 0;
        REG_GROUP_ERROR_ADDR: group_error_addr = 0;
        default: ;
      endcase
    endfunction

    // TABLE AND REGISTER READS
    function bit [31:0] walk_status();
      return {6'd0, walk_group, 6'd0, walk_port, walk_cause, walk_error, 1'b0};
    endfunction

    function bit [31:0] selector_word(int word);
      bit [31:0] value = 0;
      for (int i = 0; i < 32; i++) value[i] = selector_now[32 * word + i];
      return value;
    endfunction

    // Expected read. Returns 0 where the value cannot be predicted (walks running,
    // an entry never written).
    function bit read_expect(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
      bit [15:0] a = word_address(address);
      int group;
      bit high;
      data = 0;
      response = RESP_OKAY;
      if (is_group_address(address, group, high)) begin
        entry_t e;
        if (group >= num_groups) begin
          response = RESP_SLVERR;
          return 1;
        end
        e = group_table[group];
        if (!e.known) return 0;
        if (uncorrectable_both(e)) begin
          response = RESP_SLVERR;
          return 1;
        end
        data = high ? {7'd0, e.data[56:32]} : e.data[31:0];
        return 1;
      end
      if (a >= REG_LABEL) begin
        entry_t e = label_table[int'((a - REG_LABEL) >> 2)];
        if (!e.known) return 0;
        if (uncorrectable_both(e)) begin
          response = RESP_SLVERR;
          return 1;
        end
        data = e.data[31:0];
        return 1;
      end
      if (a >= REG_LIST_HEAD && a < REG_LIST_HEAD + 16'h100) begin
        data = list_head[int'((a - REG_LIST_HEAD) >> 2)];
        return 1;
      end
      if (a >= REG_SELECTOR && a < REG_SELECTOR + 16'(num_groups / 8)) begin
        data = selector_word(int'((a - REG_SELECTOR) >> 2));
        return !walks_open;
      end
      if (a >= REG_HOLDOFF && a < REG_HOLDOFF + 16'h100) begin
        data = holdoff[int'((a - REG_HOLDOFF) >> 2)];
        return 1;
      end
      case (a)
        REG_ID: data = ID_VALUE;
        REG_REVISION: data = 32'(revision);
        REG_WIN_BASE: data = {12'd0, win_base};
        REG_WIN_SIZE: data = {18'd0, win_size};
        REG_ERR_INJECT: data = err_inject;
        REG_WALK_STATUS: begin
          data = walk_status();
          return !walks_open;
        end
        REG_WALK_COUNT: begin
          data = {16'd0, walk_count};
          return !walks_open;
        end
        REG_LABEL_CORRECTED: data = {16'd0, label_corrected};
        REG_LABEL_UNCORRECTABLE: data = {16'd0, label_uncorrectable};
        REG_LABEL_ERROR_ADDR: data = label_error_addr;
        REG_GROUP_CORRECTED: data = {16'd0, group_corrected};
        REG_GROUP_UNCORRECTABLE: data = {16'd0, group_uncorrectable};
        REG_GROUP_ERROR_ADDR: data = group_error_addr;
        REG_PORT_STATE: data = port_up[31:0];
        REG_PORT_STATE + 16'd4: data = port_up[63:32];
        REG_PENDING: begin
          data = pending[31:0];
          return !walks_open;
        end
        REG_PENDING + 16'd4: begin
          data = pending[63:32];
          return !walks_open;
        end
        REG_NUM_GROUPS: data = 32'(num_groups);
        default: response = RESP_SLVERR;
      endcase
      return 1;
    endfunction

    // PORT EVENTS AND WALKS
    function void port_event(int port, bit up, longint cycle);
      if (!up && port_up[port]) begin
        port_up[port] = 0;
        set_pending(port, cycle);
      end else if (up && !port_up[port]) begin
        port_up[port] = 1;
        pending[port] = 0;
      end
    endfunction

    // Follows one list as the walker would and fills walk_groups
    function void simulate_walk(int port, output bit [1:0] cause, output int error_group,
                                output bit unknown);
      int group;
      int reads = 0;
      cause = 0;
      error_group = 0;
      unknown = 0;
      walk_groups.delete();
      if (list_head[port][16]) return;
      group = int'(list_head[port][9:0]);
      forever begin
        entry_t e = group_table[group];
        bit [56:0] d = e.data;
        reads++;
        if (!e.known) begin
          unknown = 1;
          return;
        end
        if (uncorrectable_both(e)) begin
          cause = 3;
          error_group = group;
          return;
        end
        if (d[47] && int'(d[29:24]) == port) walk_groups.push_back(group);
        if (d[46]) return;
        if (int'(d[45:36]) >= num_groups) begin
          cause = 1;
          error_group = group;
          return;
        end
        if (reads >= num_groups) begin
          cause = 2;
          error_group = group;
          return;
        end
        group = int'(d[45:36]);
      end
    endfunction

    // Runs every pending walk, lowest port first, with their selector changes left open.
    // Returns the number of groups whose selectors they set.
    function int run_walks(longint from);
      int total = 0;
      if (pending_from < from) from = pending_from;
      for (int port = 0; port < PORTS; port++) begin
        bit [1:0] cause;
        int error_group;
        bit unknown;
        if (!pending[port]) continue;
        pending[port] = 0;
        simulate_walk(port, cause, error_group, unknown);
        if (unknown) problem = $sformatf("walk of port %0d reaches a group never written", port);
        foreach (walk_groups[i]) selector_change(walk_groups[i], 1, from - 8, NEVER);
        total += walk_groups.size();
        if (cause != 0) begin
          walk_error = 1;
          walk_cause = cause;
          walk_port = 6'(port);
          walk_group = 10'(error_group);
        end
        walk_count++;
        walks_open = 1;
      end
      pending_from = NEVER;
      return total;
    endfunction

    function void walks_done(longint cycle);
      for (int g = 0; g < GROUP_SLOTS; g++)
        if (selector_hi[g] == NEVER) selector_hi[g] = cycle;
      walks_open = 0;
    endfunction

  endclass

endpackage
