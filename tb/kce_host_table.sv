// ------------------------------------------------------------------
// kce_host_table.sv
// Key table in host memory, with its change history
// ------------------------------------------------------------------

package kce_host_table_pkg;

  import kce_tb_pkg::*;

  typedef struct packed {
    int     cycle;
    entry_t entry;
  } table_write_t;

  typedef entry_t entry_list_t[$];

  class kce_host_table;

    logic [63:0]  seed;
    logic [63:0]  base;
    logic [63:0]  previous_base;
    bit           base_changing;
    table_write_t writes[int][$];
    int           invalidates[int][$];
    int           resets[$];
    bit           requested[int];
    int           requested_at[int];

    function new(logic [63:0] seed_value);
      seed          = seed_value;
      base          = 64'd0;
      previous_base = 64'd0;
      base_changing = 1'b0;
    endfunction

    // Entry as held in memory from the given cycle on
    function entry_t entry_at(int key, int cycle);
      entry_t       e;
      table_write_t list[$];
      e = seeded_entry(seed, key[23:0]);
      if (writes.exists(key)) begin
        list = writes[key];
        foreach (list[i])
          if (list[i].cycle <= cycle)
            e = list[i].entry;
      end
      return e;
    endfunction

    // Cycle of the latest write of the value e, up to the given cycle
    function int written_at(int key, entry_t e, int cycle);
      int           found;
      table_write_t list[$];
      found = 0;
      if (writes.exists(key)) begin
        list = writes[key];
        foreach (list[i])
          if (list[i].cycle <= cycle && list[i].entry == e)
            found = list[i].cycle;
      end
      return found;
    endfunction

    function entry_t current(int key);
      table_write_t list[$];
      if (writes.exists(key)) begin
        list = writes[key];
        if (list.size() > 0)
          return list[list.size() - 1].entry;
      end
      return seeded_entry(seed, key[23:0]);
    endfunction

    // Contents from the start, for a key that has no writes yet
    function void set_initial(int key, entry_t e);
      table_write_t w;
      w.cycle = 0;
      w.entry = e;
      writes[key].delete();
      writes[key].push_back(w);
    endfunction

    // A write becomes visible to host reads accepted at or after cycle
    function void write(int key, entry_t e, int cycle);
      table_write_t w;
      w.cycle = cycle;
      w.entry = e;
      writes[key].push_back(w);
    endfunction

    function void note_invalidate(int key, int cycle);
      invalidates[key].push_back(cycle);
    endfunction

    function void note_reset(int cycle);
      resets.push_back(cycle);
    endfunction

    function bit invalidated_after(int key, int cycle);
      int list[$];
      if (invalidates.exists(key)) begin
        list = invalidates[key];
        foreach (list[i])
          if (list[i] > cycle)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit invalidated_between(int key, int first, int last);
      int list[$];
      if (invalidates.exists(key)) begin
        list = invalidates[key];
        foreach (list[i])
          if (list[i] >= first && list[i] <= last)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function int last_reset_at_or_before(int cycle);
      int found;
      found = 0;
      foreach (resets[i])
        if (resets[i] <= cycle && resets[i] > found)
          found = resets[i];
      return found;
    endfunction

    // Whether a request of the key was accepted since the last reset
    function bit requested_since_reset(int key, int cycle);
      return requested_at.exists(key) && requested_at[key] >= last_reset_at_or_before(cycle);
    endfunction

    // Latest invalidate of the key that is complete by the given cycle
    function int last_complete_invalidate(int key, int cycle, int completion);
      int found;
      int list[$];
      found = 0;
      if (invalidates.exists(key)) begin
        list = invalidates[key];
        foreach (list[i])
          if (list[i] + completion <= cycle && list[i] > found)
            found = list[i];
      end
      return found;
    endfunction

    // Values the key held from cycle first up to cycle last
    function entry_list_t values_between(int key, int first, int last);
      entry_list_t  list;
      table_write_t changes[$];
      list.push_back(entry_at(key, first));
      if (writes.exists(key)) begin
        changes = writes[key];
        foreach (changes[i])
          if (changes[i].cycle > first && changes[i].cycle <= last)
            list.push_back(changes[i].entry);
      end
      return list;
    endfunction

    // While a base write overlaps reads in flight, either base is allowed
    function bit decode(logic [63:0] address, output int key);
      logic [63:0] offset;
      offset = address - base;
      key    = int'(offset[28:5]);
      if (address[4:0] == 5'd0 && address >= base && offset[63:29] == 35'd0)
        return 1'b1;
      offset = address - previous_base;
      key    = int'(offset[28:5]);
      return base_changing && address[4:0] == 5'd0 && address >= previous_base && offset[63:29] == 35'd0;
    endfunction

  endclass

endpackage
