  // COUNTER WRITE-BACK

  // Software reads an event counter and writes the value back, which subtracts it. The poller does so at
  // random intervals, with some write-backs late and some writes of 0 between, and keeps the sum it wrote.
  // In the blocks of storm_blocks it polls back to back with writes of 0 between, so that some writes meet
  // an event in their cycle.
  bit          poll_running = 1'b0;
  bit          poll_now = 1'b0;                 // read at once and write back late
  bit          storm_blocks [longint];          // engine runs with many events
  logic [15:0] poll_address = REG_LOST_RECORDS;
  int          poll_gap = 300;                  // core cycles between polls, at most
  longint      poll_sum = 0;
  int          poll_count = 0;
  int          poll_nonzero = 0;

  task automatic poll_counter();
    logic [31:0] value;
    int idle;
    bit late;
    bit storm;
    poll_sum = 0;
    poll_count = 0;
    poll_nonzero = 0;
    while (poll_running) begin
      storm = storm_blocks.exists(current_sample() / BLOCK_SAMPLES - 1);
      idle = storm ? 0 : random_range(0, poll_gap);
      for (int i = 0; i < idle && poll_running && !poll_now; i++)
        @(core_drive);
      if (!poll_running)
        break;
      late = poll_now || (!storm && chance(30));
      poll_now = 1'b0;
      ahb_read(poll_address, value);
      if (late)
        core_cycles(random_range(20, 300));
      ahb_write(poll_address, value);
      poll_sum += longint'(value);
      poll_count++;
      if (value != 0)
        poll_nonzero++;
      if (storm || chance(20))
        repeat (storm ? 3 : random_range(1, 3))
          ahb_write(poll_address, 32'h0);
    end
  endtask

  // The values written back and the count left must add up to the bench's own count.
  task automatic check_poll_total(input string name, input longint expected);
    logic [31:0] left;
    ahb_read(poll_address, left);
    note($sformatf("%s: %0d polls, %0d of them nonzero, wrote back %0d; count left %0d; sum %0d, bench count %0d",
                   name, poll_count, poll_nonzero, poll_sum, left, poll_sum + longint'(left), expected));
    if (poll_sum + longint'(left) != expected)
      fail($sformatf("%s: values written back %0d plus the count left %0d make %0d, the bench counted %0d", name,
                     poll_sum, left, poll_sum + longint'(left), expected));
    if (poll_nonzero == 0)
      fail($sformatf("%s: no poll read a nonzero count", name));
  endtask

  // WRITES TO A COUNTER THAT HOLDS STILL

  // A write of V subtracts V down to zero.
  task automatic check_counter_writes(input logic [15:0] address, input string name, input bit all_ones);
    logic [31:0] count;
    logic [31:0] value;
    ahb_read(address, count);
    if (count == 0)
      fail($sformatf("%s is 0, so its writes show nothing", name));
    ahb_write(address, 32'h0);
    ahb_expect(address, count, 32'hFFFF_FFFF, $sformatf("%s after a write of 0", name));
    if (count > 1) begin
      ahb_write(address, 32'h1);
      count--;
      ahb_expect(address, count, 32'hFFFF_FFFF, $sformatf("%s after a write of 1", name));
    end
    value = all_ones ? 32'hFFFF_FFFF : count + 32'(random_range(1, 1000));
    ahb_write(address, value);
    ahb_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("%s after a write of 0x%08h over a count of %0d", name, value, count));
  endtask

  task automatic check_counter_floor(input logic [15:0] address, input string name);
    logic [31:0] values [3];
    values = '{32'h1, 32'hFFFF_FFFF, random32() | 32'h1};
    expect_register_zero(address, name);
    foreach (values[i]) begin
      ahb_write(address, values[i]);
      ahb_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("%s at 0 after a write of 0x%08h", name, values[i]));
    end
  endtask

  task automatic check_block_cycles_writes();
    logic [31:0] held;
    logic [31:0] value;
    ahb_read(REG_BLOCK_CYCLES, held);
    if (held[9:0] == 0)
      fail("BLOCK_CYCLES is 0, so its writes show nothing");
    ahb_write(REG_BLOCK_CYCLES, 32'h0);
    ahb_expect(REG_BLOCK_CYCLES, held, 32'h0000_03FF, "BLOCK_CYCLES after a write of 0");
    ahb_write(REG_BLOCK_CYCLES, 32'(held[9:0] - 10'd1));
    ahb_expect(REG_BLOCK_CYCLES, held, 32'h0000_03FF, "BLOCK_CYCLES after a write of one less than it holds");

    // The compare takes the whole write value, not its low 10 bits.
    value = {22'(random32() | 32'h1), held[9:0] - 10'd1};
    ahb_write(REG_BLOCK_CYCLES, value);
    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF, $sformatf("BLOCK_CYCLES after a write of 0x%08h", value));
    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF, "BLOCK_CYCLES at 0 after a write of 0xFFFF_FFFF");
  endtask

  // DENSE EPOCHS

  // GPS at about 0.94 chip a sample, an epoch every 17 blocks, with the first epoch on the given sample of
  // the run. The sample must stay below 1088.
  function automatic void plan_dense_channel(int channel, longint sample);
    longint step;
    longint position;
    step = 64'hF000_0000 + longint'(channel * 97);
    position = (longint'(GPS_CHIPS) << 32) - sample * step + longint'(random_range(0, 1000));
    plan[channel].system = 1'b0;
    plan[channel].boc = 1'b0;
    plan[channel].prn = 6'(channel % 2);
    plan[channel].spacing = 8'(random_range(32, 128));
    plan[channel].chip = 12'(position >> 32);
    plan[channel].code_phase = position[31:0];
    plan[channel].code_frequency = step[31:0];
    plan[channel].carrier_frequency = random32() & 32'h000F_FFFF;
    plan[channel].carrier_phase = random32();
  endfunction

  task automatic load_all_gps_codes();
    clear_code_needs();
    for (int c = 0; c < 2; c++) begin
      plan_dense_channel(c, 0);
      mark_channel_codes(c, 2 * GPS_CHIPS * BLOCK_SAMPLES);
    end
    load_codes();
  endtask

  // Sends the queued commands, which must all be taken before the given slot comes round again.
  task automatic send_within_slot(input string what);
    longint sent;
    sent = core_cycle;
    send_commands();
    if (core_cycle - sent > BLOCK_PERIOD_CYCLES - SLOT_CYCLES - 2 * STOP_DELAY)
      fail($sformatf("%s took %0d cycles to send", what, core_cycle - sent));
  endtask

  // LOST RECORDS, COUNTED EXACTLY

  localparam int BURST_SPACING = 8;            // blocks between the epochs of even and odd slots
  localparam int LOST_BLOCKS = 48;             // blocks before the first STOPs, about six bursts
  localparam int STOP_BLOCKS = 10;             // a START takes about 40 cycles and a STOP up to 44 while dumps stream

  longint first_block [CHANNEL_SPAN];

  function automatic longint epoch_block(int channel, longint m);
    return first_block[channel] + epoch_sample(channel, m) / BLOCK_SAMPLES;
  endfunction

  // No channel of the slots of this parity has an epoch from two blocks before the given one until the
  // STOPs have surely landed.
  function automatic bit group_quiet(int parity, longint block);
    longint m;
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      if (!channel_exists(c) || local_of(c) % 2 != parity)
        continue;
      m = 1;
      while (epoch_block(c, m) < block - 2)
        m++;
      if (epoch_block(c, m) <= block + STOP_BLOCKS)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Holds the link with short openings until the given block.
  task automatic hold_link_until(input longint block);
    while (current_sample() < block * BLOCK_SAMPLES) begin
      nav_out_hold = 1'b1;
      for (int n = random_range(1000, 3000); n > 0 && current_sample() < block * BLOCK_SAMPLES; n--)
        @(core_drive);
      nav_out_hold = 1'b0;
      nav_out_stall_percent = 30;
      core_cycles(random_range(5, 30));
    end
    nav_out_hold = 1'b1;
  endtask

  // Every channel restarts slot by slot, each START between two runs of its slot. Even slots have their
  // epochs in one block and odd slots 8 blocks later, so dumps come in bursts. The link is held most of the
  // time, the queue stays full and records drop in the bursts, while the poller reads LOST_RECORDS and
  // writes it back. Each half of the channels is then stopped far from its epochs.
  task automatic count_lost_records();
    logic [31:0] start_count;
    longint base;
    longint stop_block [2];
    longint dumps;
    int delivered;
    int records_before;
    int c;

    load_all_gps_codes();
    ahb_read(REG_LOST_RECORDS, start_count);
    nav_in_gap_percent = 0;
    records_may_drop = 1'b1;
    records_before = records_total;
    poll_address = REG_LOST_RECORDS;
    poll_gap = 300;
    poll_running = 1'b1;
    fork
      poll_counter();
      begin
        nav_out_hold = 1'b1;
        base = current_sample() / BLOCK_SAMPLES + 1;
        for (int slot = 0; slot < SLOTS; slot++) begin
          wait_slot_end(base + slot, slot);
          for (int lane = 0; lane < 4; lane++)
            for (int e = 0; e < ENGINES; e++) begin
              c = channel_of(lane, e * SLOTS + slot);
              first_block[c] = base + slot + 1;
              plan_dense_channel(c, (base + 10 + BURST_SPACING * (slot % 2) - first_block[c]) * BLOCK_SAMPLES
                                    + random_range(0, BLOCK_SAMPLES - 1));
              queue_start(c);
              channel_switching[c] = 1'b1;
            end
          send_commands();
        end

        storm_blocks.delete();
        for (int c = 0; c < CHANNEL_SPAN; c++)
          if (channel_exists(c))
            for (longint m = 1; epoch_block(c, m) < base + LOST_BLOCKS + 2 * STOP_BLOCKS; m++)
              storm_blocks[epoch_block(c, m)] = 1'b1;
        stop_block[0] = base + LOST_BLOCKS;
        while (!group_quiet(0, stop_block[0]))
          stop_block[0]++;
        stop_block[1] = stop_block[0] + 1;
        while (!group_quiet(1, stop_block[1]))
          stop_block[1]++;
        for (int parity = 0; parity < 2; parity++) begin
          hold_link_until(stop_block[parity]);
          for (int c = 0; c < CHANNEL_SPAN; c++)
            if (channel_exists(c) && local_of(c) % 2 == parity) begin
              command_queue.push_back({4'd2, 7'(c), 53'd0} | channel_bit7(c));
              channel_stopped[c] = 1'b1;
            end
          send_commands();
          if (current_sample() >= (stop_block[parity] + STOP_BLOCKS) * BLOCK_SAMPLES)
            fail($sformatf("the STOPs of block %0d were still being sent in block %0d", stop_block[parity],
                           current_sample() / BLOCK_SAMPLES));
        end
        nav_out_hold = 1'b0;
        wait_records_quiet(500, 20000);
        poll_running = 1'b0;
      end
    join

    storm_blocks.delete();
    dumps = 0;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        dumps += longint'(epochs_before(c, (stop_block[local_of(c) % 2] - first_block[c]) * BLOCK_SAMPLES));
    delivered = records_total - records_before;
    note($sformatf("%0d dumps from block %0d, channels stopped in blocks %0d and %0d, %0d records delivered", dumps,
                   base + 1, stop_block[0], stop_block[1], delivered));
    check_poll_total("LOST_RECORDS", longint'(start_count) + dumps - longint'(delivered));
    if (dumps - longint'(delivered) < existing_channels() / 2)
      fail($sformatf("only %0d records dropped of %0d dumps", dumps - longint'(delivered), dumps));
    records_may_drop = 1'b0;
    expect_register_zero(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS after the held link");
  endtask

  // DISCARDED DUMPS, COUNTED EXACTLY

  // Every other channel is stopped. In each round the channels of one slot in every engine and partition
  // dump on sample 62 of one block, and STOPs or STARTs for them follow the slot's end, in the opposite
  // order to the arbiter's, so that some meet their dumps on the way to the loop engine. A poll is due just
  // before the commands, with a late write-back. A dump of these channels is a record or is discarded.
  // The STARTs of a round go out in two blocks, lanes 0 and 1 and then lanes 2 and 3, so that every one
  // lands between two runs of its slot.
  task automatic count_discarded_dumps();
    logic [31:0] start_count;
    longint block;
    longint dump_block;
    longint dumps;
    int delivered;
    int records_before;
    int delay;
    int c;

    ahb_read(REG_DISCARDED_DUMPS, start_count);
    nav_in_gap_percent = 0;
    nav_out_hold = 1'b0;
    nav_out_stall_percent = 10;
    records_before = records_total;
    dumps = 0;
    poll_address = REG_DISCARDED_DUMPS;
    poll_gap = 600;
    poll_running = 1'b1;
    fork
      poll_counter();
      begin
        for (int round = 0; round < SLOTS; round++) begin
          block = current_sample() / BLOCK_SAMPLES + 1;
          dump_block = block + 4;
          for (int half = 0; half < 2; half++) begin
            wait_slot_end(block + half, round);
            for (int lane = 2 * half; lane < 2 * half + 2; lane++)
              for (int e = 0; e < ENGINES; e++) begin
                c = channel_of(lane, e * SLOTS + round);
                plan_dense_channel(c, (dump_block - block - half - 1) * BLOCK_SAMPLES + BLOCK_SAMPLES - 2);
                queue_start(c);
                channel_switching[c] = 1'b1;
                channel_stopped[c] = 1'b0;
                dumps++;
              end
            send_within_slot($sformatf("the STARTs of slot %0d", round));
          end

          // The commands go out after the slot's write-back, a little later each round.
          delay = 10 + 3 * round + (round + 1) * SLOT_CYCLES;
          for (int k = 0; k < 4; k++)
            wait (phy_index[k] > phy_epoch_first[k] + (dump_block + 1) * BLOCK_SAMPLES - 1);
          core_cycles(delay - 80);
          poll_now = 1'b1;
          core_cycles(80);
          for (int e = ENGINES - 1; e >= 0; e--)
            for (int lane = 3; lane >= 0; lane--) begin
              c = channel_of(lane, e * SLOTS + round);
              if (chance(50)) begin
                command_queue.push_back({4'd2, 7'(c), 53'd0} | channel_bit7(c));
                channel_stopped[c] = 1'b1;
              end else begin
                plan_quiet_channel(c);
                queue_start(c);
                channel_switching[c] = 1'b1;
              end
            end
          send_commands();
        end
        wait_blocks(2.0);
        wait_records_quiet(500, 20000);
        poll_running = 1'b0;
      end
    join

    delivered = records_total - records_before;
    note($sformatf("%0d dumps on sample 62, %0d records delivered", dumps, delivered));
    check_poll_total("DISCARDED_DUMPS", longint'(start_count) + dumps - longint'(delivered));
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS with the link free");
  endtask

  // BLOCK_CYCLES WRITE-BACK

  // Every engine up to the given count dumps on the last sample of slot 2p and on the first of slot 2p + 1 of the
  // next block of partition p. The credit lets one held dump leave in the 5 cycles between, so the other
  // engines stall.
  task automatic stall_partition(input int partition, input int engines, output longint block);
    int c;
    block = current_sample() / BLOCK_SAMPLES + 1;
    wait_slot_end(block, 2 * partition + 1);
    for (int e = 0; e < engines; e++) begin
      c = channel_of(partition, e * SLOTS + 2 * partition);
      plan_epoch(c, BLOCK_SAMPLES - 1);
      queue_start(c);
      channel_switching[c] = 1'b1;
      queue_restart(channel_of(partition, e * SLOTS + 2 * partition + 1));
    end
    send_within_slot($sformatf("the STARTs for a stall in partition %0d", partition));
    block++;
    wait_slot_end(block + 1, SLOTS - 1);
    expect_restart_records($sformatf("after the stalled block of partition %0d", partition));
  endtask

  // BLOCK_CYCLES is read in blocks of 544 cycles, then partition p stalls for one block with every engine.
  // The stale write-back of the value read must keep the longer run, and shorter stalls of two engines in
  // each other partition must not replace it. The value then read is written back after more blocks of
  // 544 cycles, with the lanes stopped, which clears it: those runs are not longer than the value and are
  // not reported again.
  task automatic check_block_cycles_write_back();
    logic [31:0] normal;
    logic [31:0] longer;
    logic [31:0] cycles;
    longint block;
    int partition;

    nav_in_gap_percent = 0;
    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
    wait_blocks(2.0);
    ahb_read(REG_BLOCK_CYCLES, normal);
    if (normal[9:0] != BLOCK_CYCLES)
      fail($sformatf("BLOCK_CYCLES %0d in blocks without dumps", normal[9:0]));

    partition = random_range(0, 3);
    stall_partition(partition, ENGINES, block);
    ahb_write(REG_BLOCK_CYCLES, normal);
    ahb_read(REG_BLOCK_CYCLES, longer);
    note($sformatf("BLOCK_CYCLES read %0d, then partition %0d stalled in block %0d; %0d after the stale write-back",
                   normal[9:0], partition, block, longer[9:0]));
    if (longer[9:0] <= normal[9:0])
      fail($sformatf("BLOCK_CYCLES %0d after a stale write-back of %0d: the stalled block of partition %0d is lost",
                     longer[9:0], normal[9:0], partition));

    for (int other = 1; other < 4; other++) begin
      stall_partition((partition + other) % 4, 2, block);
      ahb_read(REG_BLOCK_CYCLES, cycles);
      note($sformatf("BLOCK_CYCLES %0d after two engines of partition %0d stalled in block %0d", cycles[9:0],
                     (partition + other) % 4, block));
      if (cycles[9:0] < longer[9:0])
        fail($sformatf("BLOCK_CYCLES %0d after a shorter stall of partition %0d, the longest run was %0d", cycles[9:0],
                       (partition + other) % 4, longer[9:0]));
      longer = cycles;
    end

    wait_blocks(2.0);
    stop_lanes();
    core_cycles(1500);
    ahb_expect(REG_BLOCK_CYCLES, longer, 32'h0000_03FF, "BLOCK_CYCLES after blocks of 544 cycles");
    ahb_write(REG_BLOCK_CYCLES, longer);
    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF,
               "BLOCK_CYCLES after the write-back of the value read, with shorter runs between");
  endtask

  // RESETS BETWEEN A READ AND ITS WRITE-BACK

  logic [31:0] reset_pending = 32'h0;           // read before the core reset, written back after it

  // Every channel restarts on chip 0, so that each dumps in its next block, with the link held. With first
  // set, the count is taken at the first read that shows a drop, and the drops go on after it.
  task automatic drop_records(output logic [31:0] lost, input bit first = 1'b0);
    int polls;
    nav_out_hold = 1'b1;
    nav_in_gap_percent = 0;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c)) begin
        plan[c].chip = 12'd0;
        plan[c].code_phase = 32'(random_range(0, 1000));
        queue_start(c);
        channel_switching[c] = 1'b1;
      end
    send_commands();
    if (first) begin
      polls = 0;
      do begin
        ahb_read(REG_LOST_RECORDS, lost);
        polls++;
      end while (lost == 0 && polls < 500);
      wait_blocks(3.0);
    end else begin
      wait_blocks(3.0);
      ahb_read(REG_LOST_RECORDS, lost);
    end
    if (lost == 0)
      fail("no record dropped with the link held");
  endtask

  // The write-back in flight at hresetn may land or not. With the count still, the next read gives the
  // count or 0. A second burst of drops then gives the count for the core reset, read at its first drops.
  task automatic check_hresetn_write_back();
    logic [31:0] count;
    logic [31:0] after;
    drop_records(count);
    interrupt_access(1'b1, REG_LOST_RECORDS, count);
    ahb_read(REG_LOST_RECORDS, after);
    note($sformatf("LOST_RECORDS %0d after a write-back of %0d cut by hresetn", after, count));
    if (after !== count && after !== 32'h0)
      fail($sformatf("LOST_RECORDS %0d after a write-back of %0d cut by hresetn, expected %0d or 0", after, count, count));
    if (after != 0) begin
      ahb_write(REG_LOST_RECORDS, after);
      expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS after the write-back read again after hresetn");
    end
    drop_records(reset_pending, 1'b1);
  endtask

  // The core reset cleared the count, and the late write-back may take it no lower than zero.
  task automatic check_core_reset_write_back();
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS after the core reset");
    ahb_write(REG_LOST_RECORDS, reset_pending);
    expect_register_zero(REG_LOST_RECORDS, $sformatf("LOST_RECORDS after a write-back of %0d read before the core reset",
                                                     reset_pending));
    nav_out_hold = 1'b0;
  endtask

  // Records of the channels started since the core reset that never came, up to the given block.
  function automatic longint missing_records(longint blocks);
    longint missing;
    int expected;
    missing = 0;
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      if (!channel_started[c])
        continue;
      expected = epochs_before(c, blocks * BLOCK_SAMPLES);
      if (channel_records[c] > expected)
        fail($sformatf("channel %0d gave %0d records in %0d blocks, expected at most %0d", c, channel_records[c],
                       blocks, expected));
      else
        missing += longint'(expected - channel_records[c]);
    end
    return missing;
  endfunction

  // Fresh drops after the core reset. The link is held until more records have dropped than the value read
  // before the reset, then the lanes stop and the link drains, so that the count must equal the records the
  // bench missed. The stale value written back once more must then leave exactly the difference.
  task automatic check_fresh_count_write_back();
    logic [31:0] fresh;
    logic [31:0] block_count;
    longint missing;
    int blocks;
    records_may_drop = 1'b1;
    nav_out_hold = 1'b1;
    blocks = 0;
    do begin
      wait_blocks(1.0);
      blocks++;
      ahb_read(REG_LOST_RECORDS, fresh);
    end while (fresh <= reset_pending && blocks < 2000);
    stop_lanes();
    core_cycles(3000);
    nav_out_hold = 1'b0;
    wait_records_quiet(1500, 20000);
    ahb_read(REG_BLOCK_COUNT, block_count);
    missing = missing_records(longint'(block_count));
    note($sformatf("%0d records dropped after the core reset in %0d blocks with the link held, %0d read before it",
                   missing, blocks, reset_pending));
    if (missing <= longint'(reset_pending))
      fail($sformatf("only %0d records dropped after the core reset, not more than the %0d read before it", missing,
                     reset_pending));
    ahb_expect(REG_LOST_RECORDS, 32'(missing), 32'hFFFF_FFFF, "LOST_RECORDS after the drops that followed the core reset");
    ahb_write(REG_LOST_RECORDS, reset_pending);
    ahb_expect(REG_LOST_RECORDS, 32'(missing) - reset_pending, 32'hFFFF_FFFF,
               $sformatf("LOST_RECORDS after a write-back of %0d read before the core reset, over a fresh count of %0d",
                         reset_pending, missing));
    ahb_write(REG_LOST_RECORDS, 32'(missing) - reset_pending);
    records_may_drop = 1'b0;
  endtask
