module vjet_slot_table #(
  parameter int unsigned DEPTH
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    tile_id,
  input  logic [1:0]    lane_valid,
  input  logic [1:0]    lane_first,
  input  logic [1:0]    lane_last,
  input  logic [3:0]    lane_slot,
  input  logic [5:0]    lane_sector,
  input  logic [5:0]    lane_halo_sector,
  input  logic [109:0]  lane_word,
  input  logic          buffer_issue,
  input  logic          bank_write,
  input  logic [1:0]    bank_write_slot,
  input  logic          read_done,
  input  logic [1:0]    read_slot,
  output logic          write_first_valid,
  output logic          write_second_valid,
  output logic [63:0]   write_first_entry,
  output logic [63:0]   write_second_entry,
  output logic [1:0]    drop_sector,
  output logic [1:0]    drop_overflow,
  output logic [3:0]    snapshot_take,
  output logic [3:0]    slot_complete,
  output logic [27:0]   slot_count
);

  localparam int unsigned FILL_WIDTH = $clog2(DEPTH + 1);

  logic [3:0]            started;
  logic [1:0]            ended [4];
  logic [6:0]            count [4];
  logic [6:0]            pending [4];
  logic [1:0]            lane_skip;
  logic [1:0]            skip_slot [2];
  logic [31:0]           skip_count [4][2];
  logic [31:0]           skip_count_next [4][2];
  logic                  skip_down [4][2];
  logic                  skip_up [4][2];
  logic [1:0]            skipped [4];
  logic [1:0]            skipped_more [4];
  logic [FILL_WIDTH-1:0] reserved;

  // slot state after a read in this cycle frees its slot
  logic [3:0] slot_freed;
  logic [3:0] started_now;
  logic [1:0] ended_now [4];
  logic [1:0] skipping [4];

  // Frames skipped while the slot was unread are counted for each lane, and each freeing of the slot turns the
  // oldest of them into an empty event, so the tile still ends every event and stays in step with the other
  // tiles. The lane's frame is still arriving only when it is the last one counted and the lane is skipping.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_freed[s] = read_done && (read_slot == 2'(s));
      for (int k = 0; k < 2; k++) begin
        skipping[s][k] = lane_skip[k] && skip_slot[k] == 2'(s);
      end
      if (slot_freed[s]) begin
        started_now[s] = skipped[s] != 2'b00;
        ended_now[s] = skipped_more[s] | (skipped[s] & ~skipping[s]);
      end else begin
        started_now[s] = started[s];
        ended_now[s] = ended[s];
      end
    end
  end

  // lane fields
  logic [1:0]  slot [2];
  logic [1:0]  match;
  logic [1:0]  halo;
  logic [54:0] word [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot[k] = lane_slot[2*k +: 2];
      halo[k] = lane_halo_sector[3*k +: 3] == tile_id;
      match[k] = lane_valid[k] && (halo[k] || lane_sector[3*k +: 3] == tile_id);
      word[k] = lane_word[55*k +: 55];
    end
  end

  // frames that find their slot unread are skipped
  logic [1:0] skip;
  logic [1:0] skip_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (lane_first[k]) begin
        skip[k] = ended_now[slot[k]][k];
      end else begin
        skip[k] = lane_skip[k];
      end
      skip_next[k] = skip[k] && !lane_last[k];
    end
  end

  // arrival numbers and acceptance
  logic       same_slot;
  logic       space_one;
  logic       space_two;
  logic [6:0] number [2];
  logic [1:0] room;
  logic [1:0] accept;

  assign same_slot = slot[0] == slot[1];
  assign space_one = reserved <= FILL_WIDTH'(DEPTH - 1);
  assign space_two = reserved <= FILL_WIDTH'(DEPTH - 2);

  // lane 1 checks its room without waiting for the increment
  logic [6:0] base;
  logic       follows;

  always_comb begin
    number[0] = slot_freed[slot[0]] ? 7'd0 : count[slot[0]];
    room[0] = !number[0][6];
    accept[0] = match[0] && !skip[0] && room[0] && space_one;

    base = slot_freed[slot[1]] ? 7'd0 : count[slot[1]];
    follows = same_slot && accept[0];
    number[1] = base + 7'(follows);
    room[1] = !base[6] && !(follows && base == 7'd63);
    accept[1] = match[1] && !skip[1] && room[1] && (accept[0] ? space_two : space_one);
  end

  // buffer entries: {address, halo, word}
  logic [63:0] entry [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry[k] = {slot[k], number[k][5:0], halo[k], word[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first_valid <= 1'b0;
      write_second_valid <= 1'b0;
      drop_sector <= 2'b00;
      drop_overflow <= 2'b00;
    end else begin
      write_first_valid <= accept[0] || accept[1];
      write_second_valid <= accept[0] && accept[1];
      for (int k = 0; k < 2; k++) begin
        drop_sector[k] <= match[k] && !skip[k] && !room[k];
        drop_overflow[k] <= match[k] && (skip[k] || (room[k] && !accept[k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_first_entry <= accept[0] ? entry[0] : entry[1];
    write_second_entry <= entry[1];
  end

  // snapshot on the first frame start of a slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      snapshot_take[s] = !started_now[s]
                         && ((lane_first[0] && slot[0] == 2'(s)) || (lane_first[1] && slot[1] == 2'(s)));
    end
  end

  // Skipped frames per slot and lane. The counts are as wide as the status counters, so that no burst, however
  // long, wraps them. Their flags come from the held count and this cycle's step, not from the sum.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 2; k++) begin
        skip_down[s][k] = slot_freed[s] && skipped[s][k];
        skip_up[s][k] = lane_first[k] && slot[k] == 2'(s) && skip[k];
        skip_count_next[s][k] = skip_count[s][k] - 32'(skip_down[s][k]) + 32'(skip_up[s][k]);
      end
    end
  end

  // per-slot bookkeeping
  logic [1:0] accepted_to [4];
  logic [3:0] drained;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      accepted_to[s] = 2'(accept[0] && slot[0] == 2'(s)) + 2'(accept[1] && slot[1] == 2'(s));
      drained[s] = bank_write && bank_write_slot == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 4'b0000;
      lane_skip <= 2'b00;
      skip_slot[0] <= 2'd0;
      skip_slot[1] <= 2'd0;
      reserved <= '0;
      for (int s = 0; s < 4; s++) begin
        ended[s] <= 2'b00;
        skipped[s] <= 2'b00;
        skipped_more[s] <= 2'b00;
        skip_count[s][0] <= 32'd0;
        skip_count[s][1] <= 32'd0;
        count[s] <= 7'd0;
        pending[s] <= 7'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        started[s] <= started_now[s] || snapshot_take[s];
        ended[s] <= ended_now[s];
        for (int k = 0; k < 2; k++) begin
          if (lane_last[k] && slot[k] == 2'(s)) begin
            ended[s][k] <= 1'b1;
          end
          skip_count[s][k] <= skip_count_next[s][k];
          // next != 0 and next > 1, for next = count - down + up, where down implies count >= 1
          skipped[s][k] <= skip_up[s][k] || (skipped_more[s][k] || (skipped[s][k] && !skip_down[s][k]));
          skipped_more[s][k] <= (skip_count[s][k] > 32'd2)
                                || (skip_count[s][k] == 32'd2 && (skip_up[s][k] || !skip_down[s][k]))
                                || (skip_count[s][k] == 32'd1 && skip_up[s][k] && !skip_down[s][k]);
        end
        count[s] <= (slot_freed[s] ? 7'd0 : count[s]) + 7'(accepted_to[s]);
        pending[s] <= pending[s] + 7'(accepted_to[s]) - 7'(drained[s]);
      end
      for (int k = 0; k < 2; k++) begin
        if (lane_first[k] || lane_last[k]) begin
          lane_skip[k] <= skip_next[k];
        end
        if (lane_first[k]) begin
          skip_slot[k] <= slot[k];
        end
      end
      reserved <= reserved + FILL_WIDTH'(accept[0]) + FILL_WIDTH'(accept[1]) - FILL_WIDTH'(buffer_issue);
    end
  end

  // slot status for the reader
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_complete[s] = ended[s] == 2'b11 && pending[s] == 7'd0;
      slot_count[7*s +: 7] = count[s];
    end
  end

endmodule
