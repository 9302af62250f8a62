// ---------------------------------------------------------------------------
// fault_engine_tb.sv : engine upsets from forked checkpoints of tb_top
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_engine_tb;

    tb_top bench ();

    // Generated per netlist: target_bit(), target_flip()
    `include "fault_engine_targets.svh"

    import "DPI-C" function int fault_fork(input string case_dir, input string child_dir, input int limit);
    import "DPI-C" function void fault_wait_all();

    // =======================================================================
    // Plan
    // =======================================================================
    // One line per upset: batch, time in ns, then per bit the target, word,
    // bit and the two peer targets (-1 where the bit has no peers)
    int    batch_id [$];
    real   batch_time [$];
    int    batch_first [$];
    int    batch_count [$];
    int    bit_target [$];
    int    bit_word [$];
    int    bit_position [$];
    int    bit_peer_a [$];
    int    bit_peer_b [$];
    string case_dir;
    string root;
    int    limit = 4;

    task automatic read_plan(input string path);
        int     file, count, index, batch, target, word, position, peer_a, peer_b;
        real    time_ns;
        begin
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "fault_engine_tb: cannot read %s", path);
            while ($fscanf(file, "batch %d %f %d\n", batch, time_ns, count) == 3) begin
                batch_id.push_back(batch);
                batch_time.push_back(time_ns);
                batch_first.push_back(bit_target.size());
                batch_count.push_back(count);
                for (index = 0; index < count; index++) begin
                    if ($fscanf(file, "%d %d %d %d %d\n", target, word, position, peer_a, peer_b) != 5)
                        $fatal(1, "fault_engine_tb: short batch %0d in %s", batch, path);
                    bit_target.push_back(target);
                    bit_word.push_back(word);
                    bit_position.push_back(position);
                    bit_peer_a.push_back(peer_a);
                    bit_peer_b.push_back(peer_b);
                end
            end
            if (!$feof(file))
                $fatal(1, "fault_engine_tb: unparsed line in %s", path);
            $fclose(file);
        end
    endtask

    function automatic bit agrees(input int index);
        int target, word, position;
        begin
            target   = bit_target[index];
            word     = bit_word[index];
            position = bit_position[index];
            agrees = target_bit(target, word, position) === target_bit(bit_peer_a[index], word, position) &&
                     target_bit(target, word, position) === target_bit(bit_peer_b[index], word, position);
        end
    endfunction

    // =======================================================================
    // Upset of one batch, in the forked copy
    // =======================================================================
    int  chosen = -1;
    real flipped_at;
    real returned [$];

    task automatic upset(input int batch);
        int   index, first, count, pending;
        real  step;
        logic previous;
        begin
            first = batch_first[batch];
            count = batch_count[batch];

            // Peers must agree before the flip, or the names are not copies
            for (index = first; index < first + count; index++)
                if (bit_peer_a[index] >= 0 && !agrees(index))
                    $display("fault disagree %0d %0d %0d before the flip", bit_target[index],
                             bit_word[index], bit_position[index]);

            // A flip that does not read back was not deposited
            for (index = first; index < first + count; index++) begin
                previous = target_bit(bit_target[index], bit_word[index], bit_position[index]);
                target_flip(bit_target[index], bit_word[index], bit_position[index]);
                if (target_bit(bit_target[index], bit_word[index], bit_position[index]) === previous)
                    $display("fault untaken %0d %0d %0d", bit_target[index], bit_word[index],
                             bit_position[index]);
            end
            flipped_at = $realtime;
            $display("fault flipped batch %0d at %0.3f bits %0d", batch_id[batch], flipped_at, count);

            // Removal, every ns for 5 us, then every 50 ns up to 200 us
            for (index = 0; index < count; index++)
                returned.push_back(-1.0);
            pending = 0;
            for (index = first; index < first + count; index++)
                if (bit_peer_a[index] >= 0)
                    pending++;
            step = 1.0;
            while (pending > 0 && $realtime - flipped_at < 200000.0) begin
                #(step);
                if ($realtime - flipped_at >= 5000.0)
                    step = 50.0;
                for (index = first; index < first + count; index++)
                    if (bit_peer_a[index] >= 0 && returned[index - first] < 0.0 && agrees(index)) begin
                        returned[index - first] = $realtime - flipped_at;
                        pending--;
                    end
            end
        end
    endtask

    final begin
        int index, first;
        if (chosen >= 0) begin
            first = batch_first[chosen];
            for (index = first; index < first + batch_count[chosen]; index++)
                if (bit_peer_a[index] >= 0)
                    $display("fault bit %0d %0d %0d returned %0.3f agrees %0d", bit_target[index],
                             bit_word[index], bit_position[index], returned[index - first],
                             agrees(index));
            $display("fault end batch %0d", batch_id[chosen]);
        end else
            fault_wait_all();
    end

    // =======================================================================
    // Schedule
    // =======================================================================
    initial begin : schedule
        string plan;
        int    batch;
        if (!$value$plusargs("plan=%s", plan))
            $fatal(1, "fault_engine_tb: +plan=FILE is required");
        if (!$value$plusargs("dir=%s", case_dir))
            $fatal(1, "fault_engine_tb: +dir=FOLDER is required");
        if (!$value$plusargs("children=%s", root))
            $fatal(1, "fault_engine_tb: +children=FOLDER is required");
        void'($value$plusargs("jobs=%d", limit));
        read_plan(plan);
        $display("fault plan %0d batches", batch_id.size());
        for (batch = 0; batch < batch_id.size(); batch++) begin
            if (batch_time[batch] > $realtime)
                #(batch_time[batch] - $realtime);
            if (fault_fork(case_dir, $sformatf("%s/b%0d", root, batch_id[batch]), limit) != 0) begin
                chosen = batch;
                upset(batch);
                disable schedule;
            end
        end
    end

    // =======================================================================
    // Trace
    // =======================================================================
    always @(bench.fault or bench.irq)
        $display("fault pins %0.3f fault %0d irq %0d", $realtime, bench.fault, bench.irq);

`ifdef TB_HOOKS
    always @(bench.dut.slot_state[0] or bench.dut.slot_state[1] or bench.dut.slot_state[2] or
             bench.dut.slot_state[3])
        $display("fault slots %0.3f %0d %0d %0d %0d", $realtime, bench.dut.slot_state[0],
                 bench.dut.slot_state[1], bench.dut.slot_state[2], bench.dut.slot_state[3]);
`endif

endmodule

`default_nettype wire
