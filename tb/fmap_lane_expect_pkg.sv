// Expected rows and blocks of one lane
package fmap_lane_expect_pkg;
  import fmap_tb_pkg::*;

  class fmap_lane_expect;
    int lane;
    int rows[$];
    int group_count;
    int group_first;
    bit group_bad;
    int framing_errors;
    int rows_done;
    int beats;

    // The head block may already have been taken by a frame that was cut
    // before its first data word reached the pins.
    bit head_uncertain;

    // A ROT_OFFSET written while the lane runs lands at a block boundary
    // that the bench cannot see exactly, so either value is accepted until
    // rot_sure_ns.
    int rot_now;
    int rot_next;
    bit rot_pending;
    realtime rot_sure_ns;

    int block[ROWS];
    int block_rot;

    function new(int lane_number);
      lane = lane_number;
      clear();
      framing_errors = 0;
      rows_done = 0;
      beats = 0;
      rot_now = 0;
      rot_next = 0;
      rot_pending = 0;
      rot_sure_ns = 0.0;
    endfunction

    function void clear_group();
      group_count = 0;
      group_first = 0;
      group_bad = 0;
    endfunction

    function void clear();
      rows.delete();
      clear_group();
      head_uncertain = 0;
    endfunction

    // Keep only the first full block, as one that a frame may have started.
    function void keep_started_block();
      int kept[$];
      clear_group();
      if (rows.size() >= ROWS) begin
        for (int r = 0; r < ROWS; r++)
          kept.push_back(rows[r]);
        rows = kept;
        head_uncertain = 1;
      end else begin
        rows.delete();
        head_uncertain = 0;
      end
    endfunction

    function void push(int n, bit last);
      beats++;
      group_count++;
      if (group_count == 1)
        group_first = n;
      if (last) begin
        if (group_count == BEATS && !group_bad) begin
          rows.push_back(group_first);
        end else begin
          rows.push_back(ZERO_ROW);
          framing_errors++;
        end
        rows_done++;
        clear_group();
      end else if (group_count % BEATS == 0) begin
        group_bad = 1;
        rows.push_back(ZERO_ROW);
        rows_done++;
      end
    endfunction

    function int full_blocks();
      return rows.size() / ROWS;
    endfunction

    function void set_rot(int value);
      rot_now = value & 8'hFF;
      rot_pending = 0;
    endfunction

    function void write_rot(int value, realtime sure_ns);
      rot_next = value & 8'hFF;
      rot_pending = 1;
      rot_sure_ns = sure_ns;
    endfunction

    function word_t row_word(int rows_at[ROWS], int rot, int t);
      int address;
      int first;
      address = read_address(t);
      first = rows_at[address / BEATS];
      if (first == ZERO_ROW)
        return '0;
      return rotl(beat_data(lane, first + address % BEATS), rotate_amount(t, lane, rot));
    endfunction

    function word_t candidate_word(int skip, int rot, int t);
      int rows_at[ROWS];
      for (int r = 0; r < ROWS; r++)
        rows_at[r] = rows[skip * ROWS + r];
      return row_word(rows_at, rot, t);
    endfunction

    // Start a data frame: pick the block and offset whose first word was seen.
    // Returns 0 when no full block is waiting or no candidate matches.
    function bit take(word_t first_word, realtime now_ns);
      int skips;
      int rots[$];
      int chosen_skip;
      int chosen_rot;
      bit found;
      if (rows.size() < ROWS)
        return 0;
      skips = (head_uncertain && rows.size() >= 2 * ROWS) ? 2 : 1;
      if (!rot_pending)
        rots.push_back(rot_now);
      else if (now_ns >= rot_sure_ns)
        rots.push_back(rot_next);
      else begin
        rots.push_back(rot_now);
        rots.push_back(rot_next);
      end
      chosen_skip = 0;
      chosen_rot = rots[rots.size() - 1];
      found = 0;
      for (int s = 0; s < skips && !found; s++)
        foreach (rots[i])
          if (!found && candidate_word(s, rots[i], 0) == first_word) begin
            found = 1;
            chosen_skip = s;
            chosen_rot = rots[i];
          end
      for (int r = 0; r < ROWS; r++)
        block[r] = rows[chosen_skip * ROWS + r];
      for (int r = 0; r < (chosen_skip + 1) * ROWS; r++)
        void'(rows.pop_front());
      block_rot = chosen_rot;
      if (rot_pending && chosen_rot == rot_next) begin
        rot_now = rot_next;
        rot_pending = 0;
      end
      head_uncertain = 0;
      return found;
    endfunction

    function word_t word(int t);
      return row_word(block, block_rot, t);
    endfunction

  endclass

endpackage
