package slc_model;

  typedef logic [511:0] line_data_t;
  typedef logic [31:0] line_addr_t;

  localparam int UNKNOWN = -1;

  // set index, tag and row group of a line address (addr[37:6])
  function automatic int set_of(line_addr_t line);
    return int'(line[6:0] ^ line[13:7]);
  endfunction

  function automatic int group_of(line_addr_t line);
    return set_of(line) >> 5;
  endfunction

  function automatic line_addr_t line_of(int set, logic [24:0] tag);
    line_addr_t line;
    line[31:7] = tag;
    line[6:0] = 7'(set) ^ tag[6:0];
    return line;
  endfunction

  // memory contents of a line that nothing has written
  function automatic line_data_t initial_data(line_addr_t line);
    line_data_t data;
    logic [63:0] state;
    state = {line, ~line} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int w = 0; w < 8; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      data[w*64 +: 64] = state;
    end
    return data;
  endfunction

  function automatic logic [1:0] beat_poison(logic [7:0] poison);
    return {|poison[7:4], |poison[3:0]};
  endfunction

  class line_version;
    line_data_t data;
    logic [7:0] poison;

    function new(line_data_t data, logic [7:0] poison);
      this.data = data;
      this.poison = poison;
    endfunction

    // words that are not poisoned agree
    function bit agrees_with(line_data_t other, logic [1:0] other_err);
      if (beat_poison(poison) != other_err) begin
        return 0;
      end
      for (int w = 0; w < 8; w++) begin
        if (!poison[w] && other[w*64 +: 64] != data[w*64 +: 64]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // one line as the ports see it: the versions that requests have made of it in arrival order,
  // from the one that memory holds to the newest
  class line_state;
    line_version versions[$];
    int present;
    int dirty;

    function line_version newest();
      return versions[versions.size() - 1];
    endfunction
  endclass

  class slc_ref;
    line_data_t memory_data[line_addr_t];
    logic [7:0] memory_poison[line_addr_t];
    line_state lines[line_addr_t];
    int lines_in_set[int];
    bit set_overflowed[int];

    // memory image
    function void memory_read(line_addr_t line, output line_data_t data, output logic [1:0] err);
      if (!memory_data.exists(line)) begin
        memory_data[line] = initial_data(line);
        memory_poison[line] = '0;
      end
      data = memory_data[line];
      err = beat_poison(memory_poison[line]);
    endfunction

    // a beat that memory returns with err and random data
    function void memory_poison_beat(line_addr_t line, int beat, logic [255:0] garbage);
      line_data_t data;
      logic [1:0] err;
      memory_read(line, data, err);
      memory_data[line][beat*256 +: 256] = garbage;
      memory_poison[line][beat*4 +: 4] = 4'hF;
      if (lines.exists(line)) begin
        lines.delete(line);
      end
    endfunction

    function line_state get(line_addr_t line);
      line_data_t data;
      logic [1:0] err;
      line_state state;
      line_version version;
      if (lines.exists(line)) begin
        return lines[line];
      end
      memory_read(line, data, err);
      state = new();
      version = new(data, memory_poison[line]);
      state.versions.push_back(version);
      state.present = 0;
      state.dirty = 0;
      lines[line] = state;
      return state;
    endfunction

    // allocation seen from the ports: every READ or WRITE of an absent line allocates it.
    // Victims follow pseudo-LRU, which the ports do not show, so once a set has held more
    // than sixteen lines its residency is unknown.
    function void allocate(line_addr_t line);
      line_state state;
      int set;
      state = get(line);
      set = set_of(line);
      if (state.present != 1) begin
        if (!lines_in_set.exists(set)) begin
          lines_in_set[set] = 0;
        end
        if (state.present == 0) begin
          lines_in_set[set]++;
        end
        if (lines_in_set[set] > 16) begin
          set_overflowed[set] = 1;
          foreach (lines[other]) begin
            if (set_of(other) == set && other != line && lines[other].present == 1) begin
              lines[other].present = UNKNOWN;
            end
          end
        end
      end
      state.present = 1;
    endfunction

    // expected lookup result (hit, dirty) of a request arriving now
    function void lookup(line_addr_t line, output int hit, output int dirty);
      line_state state;
      state = get(line);
      hit = state.present;
      dirty = (state.present == 0) ? 0 : state.dirty;
    endfunction

    function void read(line_addr_t line, output line_data_t data, output logic [7:0] poison);
      line_state state;
      state = get(line);
      data = state.newest().data;
      poison = state.newest().poison;
      allocate(line);
    endfunction

    function void probe(line_addr_t line);
      void'(get(line));
    endfunction

    // a partial write leaves a poisoned word poisoned; a word whose eight bytes are all written is good again
    function void write(line_addr_t line, int beat, logic [255:0] wdata, logic [31:0] wstrb);
      line_state state;
      line_version version;
      line_data_t data;
      logic [7:0] poison;
      state = get(line);
      data = state.newest().data;
      poison = state.newest().poison;
      for (int i = 0; i < 32; i++) begin
        if (wstrb[i]) begin
          data[beat*256 + i*8 +: 8] = wdata[i*8 +: 8];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (wstrb[k*8 +: 8] == 8'hFF) begin
          poison[beat*4 + k] = 1'b0;
        end
      end
      version = new(data, poison);
      state.versions.push_back(version);
      allocate(line);
      state.dirty = 1;
    endfunction

    // an uncorrectable error made in the cache's copy of a word
    function void spoil_word(line_addr_t line, int word);
      line_state state;
      line_version version;
      state = get(line);
      version = state.newest();
      version.poison[word] = 1'b1;
    endfunction

    // an uncorrectable tag entry is invalidated without write-back, so the cache's newer versions are lost
    function void tag_lost(line_addr_t line);
      line_state state;
      state = get(line);
      while (state.versions.size() > 1) begin
        void'(state.versions.pop_back());
      end
      state.present = 0;
      state.dirty = 0;
    endfunction

    // a write-back must carry a version newer than the one memory holds; it becomes memory's
    function string write_back(line_addr_t line, line_data_t data, logic [1:0] err);
      line_state state;
      int found;
      state = get(line);
      found = -1;
      for (int v = state.versions.size() - 1; v >= 1; v--) begin
        if (state.versions[v].agrees_with(data, err)) begin
          found = v;
          break;
        end
      end
      if (found < 0) begin
        if (state.versions[0].agrees_with(data, err)) begin
          return $sformatf("write-back of line %h carries the data memory already holds (clean victim)", line);
        end
        return $sformatf("write-back of line %h matches no version written to it", line);
      end
      for (int v = 0; v < found; v++) begin
        void'(state.versions.pop_front());
      end
      memory_data[line] = data;
      memory_poison[line] = {{4{err[1]}}, {4{err[0]}}};

      // memory poisons whole beats, so a refilled line comes back with the beat poisoned
      foreach (state.versions[v]) begin
        state.versions[v].poison = state.versions[v].poison | memory_poison[line];
      end
      // a request after the victim was chosen may already be fetching the line again
      state.present = UNKNOWN;
      state.dirty = UNKNOWN;
      return "";
    endfunction

    // a core reset loses every cached line; memory keeps what was written back
    function void core_reset();
      lines.delete();
      lines_in_set.delete();
      set_overflowed.delete();
    endfunction
  endclass

  // the slice's two revisions, which differ only in ret_req
  typedef enum int {
    REVISION_BASE,
    REVISION_ECO
  } revision_t;

  function automatic bit revision_of(string name, output revision_t revision);
    revision = REVISION_BASE;
    if (name == "eco") begin
      revision = REVISION_ECO;
    end
    return name == "base" || name == "eco";
  endfunction

  typedef enum int {
    WINDOW_LOW,
    WINDOW_FREE,
    WINDOW_FILL,
    WINDOW_EVICTION
  } window_kind_t;

  typedef enum int {
    DECIDED_LOW,
    DECIDED_HELD,
    DECIDED_HIGH,
    DECIDED_UNHELD,
    DECIDED_FREE
  } decided_t;

  typedef struct {
    window_kind_t kind;
    logic [15:0] bits;
    longint from;
    longint last;
    line_addr_t line;
    int part;
    int buffer_line;
  } ret_window_t;

  typedef struct {
    line_addr_t line;
    longint accepted;
    bit dirty_victim;
  } ret_miss_t;

  // ret_req at the ports, for each bit and sampled edge: 1, 0, or UNKNOWN where the specification leaves it open.
  // A value driven at edge n is first sampled at n+1, and requests are taken without contention. A fill's
  // pseudo-op and the reissue after it do not show at the ports, so their group is left open until the answer.
  class retention_ref;
    revision_t revision;
    longint marked_from[16];
    longint remark_cycles;
    bit enabled;
    bit enabled_before;
    longint enabled_from;
    longint switching_from;
    ret_window_t windows[$];
    ret_miss_t misses[$];

    function new();
      revision = REVISION_BASE;
      remark_cycles = -1;
      enabled = 0;
      enabled_before = 0;
      enabled_from = 0;
      switching_from = 0;
      foreach (marked_from[b]) begin
        marked_from[b] = -1;
      end
    endfunction

    function void add(window_kind_t kind, logic [15:0] bits, longint from, longint last, line_addr_t line = '0,
                      int part = -1, int buffer_line = -1);
      ret_window_t w;
      w.kind = kind;
      w.bits = bits;
      w.from = from;
      w.last = last;
      w.line = line;
      w.part = part;
      w.buffer_line = buffer_line;
      prune(from);
      windows.push_back(w);
    endfunction

    function void prune(longint now);
      for (int i = windows.size() - 1; i >= 0; i--) begin
        if (windows[i].last >= 0 && windows[i].last < now - 1) begin
          windows.delete(i);
        end
      end
      for (int i = misses.size() - 1; i >= 0; i--) begin
        if (misses[i].accepted < now - 2000) begin
          misses.delete(i);
        end
      end
    endfunction

    function bit covers(int i, int b, longint now);
      return windows[i].bits[b] && now >= windows[i].from && (windows[i].last < 0 || now <= windows[i].last);
    endfunction

    // a group seen requesting retention stays marked until a hit or fill in it
    function void marked(logic [15:0] bits, longint from);
      for (int b = 0; b < 16; b++) begin
        if (bits[b]) begin
          marked_from[b] = from;
        end
      end
    endfunction

    // the sweep marks the group again within remark_cycles, at an edge the ports do not show
    function void unmark(int b, longint from);
      longint again;
      again = (remark_cycles < 0) ? -1 : from + remark_cycles;
      if (marked_from[b] >= 0 && (again < 0 || marked_from[b] < again)) begin
        marked_from[b] = again;
      end
    endfunction

    // a CTRL value that reaches the core between from and settled
    function void retention_enable(bit on, longint from, longint settled);
      enabled_before = (from >= enabled_from) ? enabled : enabled_before;
      enabled = on;
      switching_from = from;
      enabled_from = settled;
    endfunction

    // a READ or WRITE taken at E0 wakes its group in every partition from E4 to E6, and a hit's partition also
    // at E7
    function void access(line_addr_t line, longint accepted, int holder, bit miss, bit dirty_victim);
      int g;
      g = group_of(line);
      add(WINDOW_LOW, 16'h1111 << g, accepted + 4, accepted + 6);
      if (holder >= 0) begin
        add(WINDOW_LOW, 16'(1) << (4 * holder + g), accepted + 4, accepted + 7);
        unmark(4 * holder + g, accepted + 4);
      end
      else if (miss) begin
        ret_miss_t m;
        m.line = line;
        m.accepted = accepted;
        m.dirty_victim = dirty_victim;
        misses.push_back(m);
      end
      else begin
        add(WINDOW_FREE, 16'h1111 << g, accepted + 4, accepted + 8);
        for (int p = 0; p < 4; p++) begin
          unmark(4 * p + g, accepted + 4);
        end
      end
    endfunction

    // the fill request names the victim's partition and buffer line. Both lines of a miss hold its group from E4,
    // and the tag keeps the group asleep to E6 in both revisions, or to E8 while it reads a dirty victim.
    function void fill_requested(line_addr_t line, int part, int buffer_line, longint now);
      int b;
      longint from;
      bit dirty;
      b = 4 * part + group_of(line);
      from = now;
      dirty = 0;
      foreach (misses[i]) begin
        if (misses[i].line == line) begin
          from = misses[i].accepted + 4;
          dirty = misses[i].dirty_victim;
          add(WINDOW_LOW, 16'(1) << b, from, misses[i].accepted + (dirty ? 8 : 6));
          misses.delete(i);
          break;
        end
      end
      add(WINDOW_FILL, 16'(1) << b, from, -1, line, part, buffer_line);
      if (dirty) begin
        add(WINDOW_EVICTION, 16'(1) << b, from, -1, line, part);
      end
    endfunction

    // beat 1 of the fill taken at edge now
    function void fill_arrived(line_addr_t line, longint now);
      int g;
      int part;
      g = group_of(line);
      part = -1;
      foreach (windows[i]) begin
        if (windows[i].kind == WINDOW_FILL && windows[i].last < 0 && windows[i].line == line) begin
          windows[i].last = now;
          part = windows[i].part;
        end
      end
      add(WINDOW_FREE, 16'h1111 << g, now + 1, -1, line, part);
      if (part >= 0) begin
        unmark(4 * part + g, now);
      end
    endfunction

    // the request that waited for the fill answered, with its group open up to last
    function void answered(line_addr_t line, longint last);
      foreach (windows[i]) begin
        if (windows[i].kind == WINDOW_FREE && windows[i].last < 0 && windows[i].line == line) begin
          windows[i].last = last;
        end
      end
    endfunction

    // beat 1 of a write-back taken at edge now releases the oldest eviction of its set, driven low up to now+2
    function void written_back(line_addr_t line, longint now);
      foreach (windows[i]) begin
        if (windows[i].kind == WINDOW_EVICTION && windows[i].last < 0 && set_of(windows[i].line) == set_of(line)) begin
          windows[i].last = now + 3;
          break;
        end
      end
    endfunction

    // a core reset releases every line and clears every mark
    function void core_reset();
      windows.delete();
      misses.delete();
      foreach (marked_from[b]) begin
        marked_from[b] = -1;
      end
    endfunction

    // bit b sampled at edge now, with the buffer line of a fill that holds it (-2 for an eviction)
    function int expected(int b, longint now, output decided_t decided, output int held_line);
      bit low;
      bit free;
      bit hold;
      bit on;
      int value;
      low = 0;
      free = 0;
      hold = 0;
      held_line = -1;
      foreach (windows[i]) begin
        if (covers(i, b, now)) begin
          case (windows[i].kind)
            WINDOW_LOW: low = 1;
            WINDOW_FREE: free = 1;
            default: begin
              hold = 1;
              if (held_line == -1) begin
                held_line = (windows[i].kind == WINDOW_FILL) ? windows[i].buffer_line : -2;
              end
            end
          endcase
        end
      end
      on = (now >= enabled_from) ? enabled : enabled_before;
      if (low) begin
        decided = DECIDED_LOW;
        value = 0;
      end
      else if (hold && revision == REVISION_ECO) begin
        decided = DECIDED_HELD;
        value = 0;
      end
      else if (now >= switching_from && now < enabled_from) begin
        decided = DECIDED_FREE;
        value = UNKNOWN;
      end
      else if (!on) begin
        decided = DECIDED_LOW;
        value = 0;
      end
      else if (free || marked_from[b] < 0 || now < marked_from[b]) begin
        decided = DECIDED_FREE;
        value = UNKNOWN;
      end
      else begin
        decided = hold ? DECIDED_UNHELD : DECIDED_HIGH;
        value = 1;
      end
      return value;
    endfunction

    // a buffer line holds bit b in this revision, UNKNOWN until a fill's release is certain
    function int line_hold(int b, longint now);
      int held;
      held = 0;
      foreach (windows[i]) begin
        if (revision == REVISION_ECO && covers(i, b, now)) begin
          if (windows[i].kind == WINDOW_FILL || windows[i].kind == WINDOW_EVICTION) begin
            held = 1;
          end
          else if (windows[i].kind == WINDOW_FREE && windows[i].part == b / 4 && held == 0) begin
            held = UNKNOWN;
          end
        end
      end
      return held;
    endfunction
  endclass

endpackage
