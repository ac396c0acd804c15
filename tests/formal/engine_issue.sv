// Invariant of xform_engine's port schedule, bound into every instance

module engine_issue_check (
    input        clk,
    input        reset,
    input  [2:0] state,
    input        reads_left,
    input  [4:0] outstanding,
    input        port_free,
    input        read_ready,
    input        write_ready,
    input  [1:0] radix_last,
    input  [9:0] group_last,
    input        read_flight_1,
    input        read_flight_2,
    input        read_flight_3,
    input        read_flight_4
);

    localparam [2:0] STATE_RUN = 3'd2;

    // from reset
    reg checking = 1'b0;

    always @(posedge clk)
        checking <= 1'b1;

    always @(*)
        if (!checking)
            assume (reset);

    // words of the pass in each stage
    wire [2:0] group_size = {1'b0, radix_last} + 3'd1;
    wire       radix3 = radix_last == 2'd2;

    wire [1:0] collect_count = u_butterfly.collect_count;
    wire       group_ready = u_butterfly.group_ready;
    wire       serial_busy = u_butterfly.serial_busy;
    wire [1:0] out_k = u_butterfly.out_k;
    wire       slow_valid = u_butterfly.slow_valid;
    wire       round_valid = u_butterfly.round_valid;

    wire [4:0] queue_count = u_write_queue.write_pointer - u_write_queue.read_pointer;

    wire [7:0] in_reads = read_flight_1 + read_flight_2 + read_flight_3 + read_flight_4;
    wire [7:0] in_butterfly = collect_count + (group_ready ? group_size : 3'd0)
                              + (serial_busy ? group_size - out_k : 3'd0) + slow_valid + round_valid;
    wire [7:0] in_rotate = u_rotate.twiddle_valid + u_rotate.operand_valid + u_rotate.partial_valid
                           + u_rotate.sum_valid + u_rotate.out_valid;
    wire [7:0] in_flight = in_reads + in_butterfly + in_rotate + queue_count;

    // words of the pass read and written
    wire [12:0] read_position = u_read_address.group * group_size + u_read_address.member;
    wire [12:0] write_position = u_write_address.group * group_size + u_write_address.member;

    wire running = state == STATE_RUN;

    always @(*) begin
        if (checking) begin
            // terms that running gates
            if (!running) begin
                read_term: assert (!(port_free & ~write_ready & read_ready));
                write_term: assert (!(port_free & write_ready));
            end

            // Each word read and not yet written back sits in exactly one stage.
            flight_count: assert (outstanding == in_flight);

            // A pass ends on its last write, with nothing left to read, in flight or queued.
            if (!running)
                pass_end: assert (!reads_left && outstanding == 5'd0);

            // A group holds radix_last + 1 words.
            collect_range: assert (collect_count <= radix_last);

            // A complete group restarts the collection, and it comes only at the last output of the one before.
            if (group_ready)
                group_start: assert (collect_count == 2'd0 && (!serial_busy || out_k == radix_last));

            // The next group cannot be complete before the current one's last output.
            if (serial_busy)
                group_order: assert (out_k <= radix_last && {1'b0, collect_count} <= {1'b0, out_k} + 3'd1);

            // Only radix 3 passes fill the rounding stages.
            if (!radix3)
                rounding_idle: assert (!slow_valid && !round_valid);

            if (running) begin
                // The address counters step through members 0 to radix_last.
                read_member: assert (u_read_address.member <= radix_last);
                write_member: assert (u_write_address.member <= radix_last);

                // Reads are left exactly while the read counter is inside the pass.
                reads_to_come: assert (reads_left == (u_read_address.group <= group_last));

                // The last read leaves the read counter just past the pass.
                if (!reads_left)
                    reads_done: assert (u_read_address.group == group_last + 10'd1 && u_read_address.member == 2'd0);

                // The writes trail the reads by the words in flight.
                write_trail: assert (read_position == write_position + outstanding);
            end
        end
    end

endmodule

bind xform_engine engine_issue_check u_issue_check (.*);
