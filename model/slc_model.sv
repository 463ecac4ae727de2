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

endpackage
