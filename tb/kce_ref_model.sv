// ------------------------------------------------------------------
// kce_ref_model.sv
// Reference model of key-cache responses
// ------------------------------------------------------------------

package kce_ref_model_pkg;

  import kce_tb_pkg::*;
  import kce_host_table_pkg::*;

  class kce_ref_model;

    kce_host_table table_h;

    function new(kce_host_table table_handle);
      table_h = table_handle;
    endfunction

    // Checks in order of precedence, then translation
    static function response_t respond(entry_t e, request_t r);
      response_t   x;
      logic [65:0] base;
      logic [65:0] limit;
      logic [65:0] first;
      logic [65:0] last;
      logic [65:0] haddr;
      x.tag    = r.tag;
      x.haddr  = 64'd0;
      base     = {18'd0, e.vpage, 12'd0};
      limit    = base + {38'd0, e.pages, 12'd0};
      first    = {2'd0, r.address};
      last     = first + {50'd0, r.length};
      if (r.address[63:48] != 16'd0)
        x.status = STATUS_ADDRESS;
      else if (!e.present)
        x.status = STATUS_KEY_INVALID;
      else if (r.variant != e.variant)
        x.status = STATUS_VARIANT;
      else if (r.domain != e.domain)
        x.status = STATUS_DOMAIN;
      else if ((r.access & ~e.rights) != 8'd0)
        x.status = STATUS_ACCESS;
      else if (first < base || last > limit)
        x.status = STATUS_BOUNDS;
      else begin
        x.status = STATUS_OK;
        haddr    = {18'd0, e.hpage, 12'd0} + (first - base);
        x.haddr  = {16'd0, haddr[47:0]};
      end
      return x;
    endfunction

    // First cycle from which the engine's copy of the key must come. A
    // reset empties every cache, and an invalidate accepted at cycle c is
    // complete for every request accepted at c + 9 or later.
    function int window_start(int key, int accepted);
      int from_reset;
      int from_invalidate;
      from_reset      = table_h.last_reset_at_or_before(accepted);
      from_invalidate = table_h.last_complete_invalidate(key, accepted, INVALIDATE_CYCLES);
      return (from_invalidate > from_reset) ? from_invalidate : from_reset;
    endfunction

    // Entries that a response presented at cycle now may come from
    function entry_list_t allowed_entries(int key, int accepted, int now);
      return table_h.values_between(key, window_start(key, accepted), now);
    endfunction

    // Whether the key may still be answered from more than one entry
    function bit may_be_stale(int key, int accepted, int now);
      entry_list_t list;
      list = allowed_entries(key, accepted, now);
      return list.size() > 1;
    endfunction

    function bit check(request_t r, int accepted, int now, response_t got,
                       output string reason, output int which);
      entry_list_t list;
      response_t   want;
      which  = -1;
      reason = "";
      list   = allowed_entries(int'(r.key), accepted, now);
      foreach (list[i]) begin
        want = respond(list[i], r);
        if (want == got) begin
          which = i;
          return 1'b1;
        end
      end
      want = respond(list[list.size() - 1], r);
      reason = $sformatf("got %s haddr %h, expected %s haddr %h (%0d allowed entries)",
                         status_name(got.status), got.haddr,
                         status_name(want.status), want.haddr, list.size());
      return 1'b0;
    endfunction

  endclass

endpackage
