// Symbol writer. Each stream packs its tones eight to a word in two staging words, which
// follow the parity of the ring word and sit beside the stream's SRAMs. A word is written in
// the first write slot (slot_phase = 0) in which it is complete and the ring allows it, and
// the symbol is announced to the drain once its last word is written. wr_stall holds the
// ingress while any stream has fewer than two writable words ahead of it.
module pnt_writer
  import pnt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t                               cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                               cfg_init,
  input  logic                               slot_phase,

  // verilator lint_off UNUSEDSIGNAL
  input  tone_t [SLOTS-1:0]                  tone,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off SYMRSVDWORD
  input  logic                               abort,
  // verilator lint_on SYMRSVDWORD
  output logic                               wr_stall,

  output logic [STREAMS-1:0]                 wr_en,
  output logic [STREAMS-1:0][8:0]            wr_word,
  output logic [STREAMS-1:0][WORD_BITS-1:0]  wr_data,
  output logic [STREAMS-1:0][1:0]            wr_claim,

  output logic                               sym_valid,
  output logic [2:0]                         sym_stream,
  output logic                               sym_par,
  output logic [9:0]                         sym_base,
  input  logic [STREAMS-1:0][9:0]            rd_ptr,
  input  logic [STREAMS-1:0]                 sym_drained,

  output logic                               busy
);

  localparam int FIELDS = WORD_BITS / TONE_BITS;
  localparam int GROUPS = STREAMS / 2;

  // input stages, for the distance from the west edge to the SRAM channels
  logic [SLOTS-1:0]                  transit_valid;
  logic [SLOTS-1:0][2:0]             transit_stream;
  logic [SLOTS-1:0][2:0]             transit_field;
  logic [SLOTS-1:0]                  transit_last;
  logic [SLOTS-1:0]                  transit_par;
  logic [SLOTS-1:0][TONE_BITS-1:0]   transit_data;
  logic                              transit_abort;

  // one arrival stage in the channel of each group of two streams
  logic [GROUPS-1:0][SLOTS-1:0][1:0]            arrival_hit;
  logic [GROUPS-1:0][SLOTS-1:0][FIELDS-1:0]     arrival_select;
  logic [GROUPS-1:0][SLOTS-1:0][2:0]            arrival_field;
  logic [GROUPS-1:0][SLOTS-1:0]                 arrival_ends;
  logic [GROUPS-1:0][SLOTS-1:0]                 arrival_last;
  logic [GROUPS-1:0]                            arrival_split;
  logic [GROUPS-1:0][SLOTS-1:0]                 arrival_par;
  logic [GROUPS-1:0][SLOTS-1:0][TONE_BITS-1:0]  arrival_data;
  logic [GROUPS-1:0]                            arrival_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      transit_valid <= '0;
      transit_abort <= 1'b0;
      arrival_hit <= '0;
      arrival_abort <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        transit_valid[slot] <= tone[slot].valid;
      end
      transit_abort <= abort;
      for (int g = 0; g < GROUPS; g++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int member = 0; member < 2; member++) begin
            arrival_hit[g][slot][member] <= transit_valid[slot] && transit_stream[slot] == 3'(2 * g + member);
          end
        end
        arrival_abort[g] <= transit_abort;
      end
    end
  end

  // The arrival stage holds the tones decoded, so that the staging selects start from flops.
  // A second tone of the same stream goes to the other staging word when the first one ends
  // a word (arrival_split).
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      transit_stream[slot] <= tone[slot].stream;
      transit_field[slot] <= tone[slot].pos[2:0];
      transit_last[slot] <= tone[slot].last;
      transit_par[slot] <= tone[slot].par;
      transit_data[slot] <= {tone[slot].weight, tone[slot].q, tone[slot].i};
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int field = 0; field < FIELDS; field++) begin
          arrival_select[g][slot][field] <= transit_field[slot] == 3'(field);
        end
        arrival_ends[g][slot] <= transit_field[slot] == 3'd7 || transit_last[slot];
      end
      arrival_split[g] <= transit_valid[0] && transit_stream[1] == transit_stream[0] && (transit_field[0] == 3'd7 || transit_last[0]);
      arrival_field[g] <= transit_field;
      arrival_last[g] <= transit_last;
      arrival_par[g] <= transit_par;
      arrival_data[g] <= transit_data;
    end
  end

  // what each stream shows the others
  logic [STREAMS-1:0]                announce;
  logic [STREAMS-1:0]                parity;
  logic [STREAMS-1:0][9:0]           announced_base;
  logic [STREAMS-1:0]                picked;
  logic [STREAMS-1:0]                stall;
  logic [STREAMS-1:0]                holding;

  logic                              clear;

  assign clear = rst || cfg_init;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam int G = s / 2;
    localparam int MEMBER = s % 2;

    // state
    logic                            fill_side;
    logic [1:0]                      held;
    logic [1:0]                      complete;
    logic [1:0]                      closing;
    logic [1:0][2:0]                 final_field;
    logic [9:0]                      write_pointer;
    logic [9:0]                      base;
    logic [8:0]                      words_left;   // of the head word's symbol, the head included
    logic [1:0]                      unread;
    logic                            symbol_parity;
    logic                            announce_flag;
    logic [9:0]                      announce_base;
    logic                            stall_flag;
    logic                            head_allowed;
    logic [3:0]                      room;
    logic                            stepped;
    logic [9:0]                      drain_pointer;
    logic                            drained;
    logic                            out_side;
    logic [1:0][FIELDS-1:0][TONE_BITS-1:0] staging;

    // next state
    logic                            fill_side_next;
    logic [1:0]                      held_next;
    logic [1:0]                      complete_next;
    logic [1:0]                      closing_next;
    logic [1:0][2:0]                 final_next;
    logic [9:0]                      pointer_next;
    logic [9:0]                      base_next;
    logic [8:0]                      words_left_next;
    logic [1:0]                      unread_next;
    logic                            parity_next;
    logic                            announce_next;
    logic                            head_allowed_next;
    logic [3:0]                      room_next;
    logic                            stall_next;

    // arrivals, write and abort
    logic [SLOTS-1:0]                hit;
    logic [SLOTS-1:0]                side;
    logic [1:0][SLOTS-1:0]           take;
    logic [1:0]                      closes;
    logic [1:0]                      closes_last;
    logic [2:0]                      last_field;
    logic                            head;
    logic                            write;
    logic                            write_through;
    logic                            write_last;
    logic [1:0]                      written;
    logic [1:0]                      through;
    logic [1:0]                      keep_word;
    logic                            in_transit;
    logic [1:0]                      claim;

    // room in the ring
    logic [3:0][9:0]                 gap;
    logic [2:0]                      room_at;
    logic [1:0]                      unread_kept;
    logic [1:0]                      unread_moved;
    logic                            still_head;
    logic                            still_ahead;
    logic                            moved_head;
    logic                            moved_ahead;

    // staging data path
    logic [1:0][SLOTS-1:0][FIELDS-1:0] load_field;
    logic [1:0][FIELDS-1:0]          load;
    logic [SLOTS-1:0][FIELDS-1:0]    pass_field;
    logic [2:0]                      out_final;
    logic [FIELDS-1:0]               clear_field;
    logic [FIELDS-1:0]               cleared;
    logic [1:0][TONE_BITS-1:0]       low_copy;
    logic                            reused;
    logic [FIELDS-1:0][TONE_BITS-1:0] out_word;

    always_comb begin
      head = write_pointer[0];

      // tones of this stream in the arrival stage
      for (int slot = 0; slot < SLOTS; slot++) begin
        hit[slot] = arrival_hit[G][slot][MEMBER];
      end
      side[0] = fill_side;
      side[1] = fill_side ^ arrival_split[G];
      last_field = (hit[1] && arrival_last[G][1]) ? arrival_field[G][1] : arrival_field[G][0];
      for (int word = 0; word < 2; word++) begin
        closes[word] = 1'b0;
        closes_last[word] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          take[word][slot] = hit[slot] && side[slot] == 1'(word);
          closes[word] = closes[word] || (take[word][slot] && arrival_ends[G][slot]);
          closes_last[word] = closes_last[word] || (take[word][slot] && arrival_last[G][slot]);
        end
      end

      // write of the head word
      // A word that closes in a write slot is written straight through, with the closing
      // tones taken from the arrival stage. Otherwise a short last word followed at once by
      // the next symbol could find both staging words full.
      write = !slot_phase && head_allowed && (complete[head] || closes[head]);
      write_through = write && !complete[head];
      write_last = complete[head] ? closing[head] : closes_last[head];
      for (int word = 0; word < 2; word++) begin
        written[word] = write && head == 1'(word);
        through[word] = write_through && head == 1'(word);
      end

      // staging flags
      // Tones taken by a complete word belong to its next occupant, which is legal only in
      // the cycle in which the complete word is written.
      for (int word = 0; word < 2; word++) begin
        complete_next[word] = (complete[word] && !written[word]) || (closes[word] && !through[word]);
        closing_next[word] = (complete[word] && !written[word]) ? closing[word] : closes_last[word] && !through[word];
        final_next[word] = closes_last[word] ? last_field : final_field[word];
        held_next[word] = (held[word] && !written[word]) || (take[word] != '0 && !through[word]);
      end
      fill_side_next = fill_side;
      for (int slot = 0; slot < SLOTS; slot++) begin
        fill_side_next = fill_side_next ^ (hit[slot] && arrival_ends[G][slot]);
      end

      // ring pointers and symbol count
      pointer_next = write_pointer + 10'(write);
      base_next = (write && write_last) ? write_pointer + 10'd1 : base;
      words_left_next = words_left;
      if (write) begin
        words_left_next = write_last ? cfg.wps : words_left - 9'd1;
      end
      unread_next = unread + 2'(write && write_last) - 2'(drained);
      parity_next = symbol_parity ^ (write && write_last);
      announce_next = (announce_flag && !picked[s]) || (write && write_last);

      // abort: keep only the words of complete symbols
      // The pointers are left where they are, because no tone follows an abort before
      // cfg_init restarts every stream.
      keep_word = '1;
      if (arrival_abort[G]) begin
        for (int word = 0; word < 2; word++) begin
          keep_word[word] = complete_next[word] && (closing_next[word] || (pointer_next[0] == 1'(word) && complete_next[1 - word] && closing_next[1 - word]));
        end
        complete_next = complete_next & keep_word;
        closing_next = closing_next & keep_word;
        held_next = held_next & keep_word;
      end

      // room in the ring for the head word and the one after it
      // The distances to the drain are taken from registers for the next four words and
      // used a cycle later, shifted by one if the pointer moved. This keeps the subtractors
      // off the write decision, and the drain pointer they use is only older, never ahead.
      for (int step = 0; step < 4; step++) begin
        gap[step] = write_pointer + 10'(step) - drain_pointer;
        room_next[step] = gap[step] < 10'd512;
      end
      for (int step = 0; step < 3; step++) begin
        room_at[step] = stepped ? room[step + 1] : room[step];
      end
      unread_kept = unread - 2'(drained);
      unread_moved = write_last ? unread_kept + 2'd1 : unread_kept;
      still_head = room_at[0] && !unread_kept[1];
      still_ahead = room_at[1] && (words_left == 9'd1 ? unread_kept == 2'd0 : !unread_kept[1]);
      moved_head = room_at[1] && !unread_moved[1];
      moved_ahead = room_at[2] && ((words_left == 9'd2 && !write_last) ? unread_moved == 2'd0 : !unread_moved[1]);
      head_allowed_next = write ? moved_head : still_head;
      stall_next = write ? !(moved_head && moved_ahead) : !(still_head && still_ahead);

      // staging data path selects
      for (int word = 0; word < 2; word++) begin
        for (int field = 0; field < FIELDS; field++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            load_field[word][slot][field] = take[word][slot] && arrival_select[G][slot][field];
          end
          load[word][field] = load_field[word][0][field] || load_field[word][1][field];
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int field = 0; field < FIELDS; field++) begin
          pass_field[slot][field] = !slot_phase && load_field[out_side][slot][field] && !complete[out_side];
        end
      end
      out_final = complete[out_side] ? final_field[out_side] : last_field;
      for (int field = 0; field < FIELDS; field++) begin
        clear_field[field] = !slot_phase && write_last && 3'(field) > out_final;
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        fill_side <= 1'b0;
        held <= '0;
        complete <= '0;
        closing <= '0;
        write_pointer <= '0;
        base <= '0;
        words_left <= cfg.wps;
        unread <= '0;
        symbol_parity <= 1'b0;
        announce_flag <= 1'b0;
        stall_flag <= 1'b0;
        out_side <= 1'b0;
        cleared <= '0;
        head_allowed <= 1'b1;
        room <= '1;
        stepped <= 1'b0;
        drain_pointer <= '0;
        drained <= 1'b0;
      end else begin
        fill_side <= fill_side_next;
        held <= held_next;
        complete <= complete_next;
        closing <= closing_next;
        write_pointer <= pointer_next;
        base <= base_next;
        words_left <= words_left_next;
        unread <= unread_next;
        symbol_parity <= parity_next;
        announce_flag <= announce_next;
        stall_flag <= stall_next;
        out_side <= write_pointer[0];
        cleared <= write ? clear_field : '0;
        head_allowed <= head_allowed_next;
        room <= room_next;
        stepped <= write;
        drain_pointer <= rd_ptr[s];
        drained <= sym_drained[s];
      end
    end

    // staging words
    // Fields are never cleared. A word leaves with the fields after its symbol's last tone
    // masked to zero, and every other field has been loaded by its own occupant.
    // A written word must stay on the port in the cycle after wr_en, so its staging word takes
    // no new tone before that cycle, with one exception. After a short last word, or when a
    // stall ends, the next occupant's first tones can arrive in the write cycle itself. An
    // occupant starts at field 0 and at most two tones arrive per cycle, so they land in
    // fields 0 and 1, and low_copy keeps those two fields of the written word for the cycle
    // after.
    always_ff @(posedge clk) begin
      final_field <= final_next;
      if (write && write_last) begin
        announce_base <= base;
      end
      for (int word = 0; word < 2; word++) begin
        for (int field = 0; field < FIELDS; field++) begin
          if (load[word][field]) begin
            staging[word][field] <= load_field[word][0][field] ? arrival_data[G][0] : arrival_data[G][1];
          end
        end
      end
    end

    // write port
    // In a write slot the head word is shown with this cycle's tones merged in, whether or not
    // it is written. Its side is a copy of the pointer's low bit taken a cycle late, which keeps
    // the 256-bit selects off the write decision and keeps a written word on the port in the
    // cycle after wr_en, when the buffer's macro takes it.
    always_comb begin
      for (int field = 0; field < FIELDS; field++) begin
        out_word[field] = staging[out_side][field];
        if (field < 2 && reused) begin
          out_word[field] = low_copy[field];
        end
        if (cleared[field]) begin
          out_word[field] = '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      low_copy <= {staging[out_side][1], staging[out_side][0]};
      reused <= write && !write_through;
    end

    assign wr_en[s] = write;
    assign wr_word[s] = write_pointer[8:0];
    assign wr_data[s] = out_word;

    // macro that the next write slot may use
    // Read in cycles with slot_phase = 1 only, when no write moves the pointer. The head word
    // can then be written in the next cycle only if the ring allows it and the word is complete,
    // closes now, or has tones in the transit stage. Reset and cfg_init claim both macros.
    always_comb begin
      in_transit = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        in_transit = in_transit || (transit_valid[slot] && transit_stream[slot] == 3'(s));
      end
      claim = '0;
      claim[head] = still_head && (complete[head] || hit != '0 || in_transit);
      if (clear) begin
        claim = '1;
      end
    end

    assign wr_claim[s] = claim;

    assign announce[s] = announce_flag;
    assign parity[s] = symbol_parity;
    assign announced_base[s] = announce_base;
    assign stall[s] = stall_flag;
    assign holding[s] = held_next != '0 || announce_next;

    // staging overflow, symbol accounting and a tone plan that matches the word count
    always_ff @(posedge clk) begin
      if (!rst) begin
        for (int word = 0; word < 2; word++) begin
          assert (!(take[word] != '0 && complete[word] && !written[word]));
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          assert (!(hit[slot] && arrival_last[G][slot] && arrival_par[G][slot] != symbol_parity));
        end
        for (int word = 0; word < 2; word++) begin
          assert (!(written[word] && !through[word] && load[word][FIELDS-1:2] != '0));
        end
        assert (!(drained && unread == 2'd0));
        assert (!(arrival_abort[G] && hit != '0));
        assert (!(write && write_last != (words_left == 9'd1)));
      end
    end
  end

  // announcement to the drain, lowest stream first
  logic [2:0] pick;
  logic       found;

  always_comb begin
    pick = '0;
    found = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (announce[s] && !found) begin
        pick = 3'(s);
        found = 1'b1;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      picked[s] = found && pick == 3'(s);
    end
  end

  // Each stream's stall is registered in its own channel before they are joined, so
  // wr_stall follows the staging state by two cycles. Up to ten tones of one stream arrive
  // after the state that raised it, four from the input stages and six that the ingress
  // still emits, and the word of room that the stall keeps in hand takes at least thirteen.
  always_ff @(posedge clk) begin
    if (clear) begin
      sym_valid <= 1'b0;
      wr_stall <= 1'b0;
      busy <= 1'b0;
    end else begin
      sym_valid <= found;
      wr_stall <= stall != '0;
      busy <= holding != '0 || found || tone[0].valid || tone[1].valid || transit_valid != '0 || abort || transit_abort;
    end
  end

  // The parity has already moved on to the next symbol, which cannot end before the
  // announcement leaves.
  always_ff @(posedge clk) begin
    sym_stream <= pick;
    sym_par <= !parity[pick];
    sym_base <= announced_base[pick];
  end

endmodule
