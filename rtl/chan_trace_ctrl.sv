// Trace control queues a descriptor for each trigger, advances the Gray
// trigger count that rides in every ADC word, and starts a trace at the first
// word whose changed count matches a queued descriptor. Descriptors that are
// skipped, refused, or caught by an ADC reset are retired, and the overwrite
// flag of a lost first trace moves on to the next trace of its step. When the
// last descriptor of a step has ended and the lanes have drained, the row
// buffer goes to the readout and the next step accumulates into the other one.
module chan_trace_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        adc_running,

    input  logic        trig_valid,
    input  logic        trig_pump_on,
    input  logic        trig_first,
    input  logic        trig_last,
    input  logic [5:0]  trig_step,
    output logic        chan_free,
    output logic        chan_busy,

    output logic [1:0]  trigger_count,

    input  logic        read_valid,
    input  logic [31:0] read_word,

    input  logic [1:0]  bin_select,
    input  logic [15:0] range_offset,

    output logic        word_valid,
    output logic [13:0] word_sample0,
    output logic [13:0] word_sample1,
    output logic        trace_start,
    output logic [1:0]  trace_bin_select,
    output logic [15:0] trace_offset,
    output logic        trace_first,
    output logic        trace_pump_on,
    output logic        trace_buffer,
    output logic        trace_abort,
    input  logic        trace_active,

    output logic        clear_history,
    input  logic        even_lane_idle,
    input  logic        odd_lane_idle,

    output logic        row_start,
    output logic        row_buffer,
    output logic [5:0]  row_step,
    output logic        row_empty,
    input  logic        readout_active,

    output logic [2:0]  missed_traces,
    output logic [1:0]  refused_triggers,
    output logic        marked_row,
    output logic [5:0]  marked_step,
    output logic [1:0]  overrange_samples,
    output logic        adc_resuming
);

    typedef struct packed {
        logic       pump_on;
        logic       first;
        logic       last;
        logic [5:0] step;
        logic [1:0] count;
    } descriptor_t;

    // Trigger port registers
    logic       trigger_valid;
    logic       trigger_pump_on;
    logic       trigger_first;
    logic       trigger_last;
    logic [5:0] trigger_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_valid <= 1'b0;
            trigger_pump_on <= 1'b0;
            trigger_first <= 1'b0;
            trigger_last <= 1'b0;
            trigger_step <= 6'd0;
        end else begin
            trigger_valid <= trig_valid;
            trigger_pump_on <= trig_pump_on;
            trigger_first <= trig_first;
            trigger_last <= trig_last;
            trigger_step <= trig_step;
        end
    end

    // State
    descriptor_t [2:0] queue;
    logic [2:0]        queue_valid;
    logic [1:0]        reference_count;
    logic              reference_valid;
    logic              trace_running;
    logic              running_last;
    logic              carry_first;
    logic              step_closing;
    logic              row_has_trace;
    logic              step_open;
    logic [5:0]        open_step;
    logic              step_marked;
    logic              accumulate_buffer;
    logic              pending_valid;
    logic              pending_buffer;
    logic [5:0]        pending_step;
    logic              pending_empty;

    logic resuming;

    assign resuming = ~adc_running | ~reference_valid;
    assign adc_resuming = resuming;

    // Running trace. The binner drops trace_active in the cycle of the
    // trace's last word, so a count change in the next word can start a trace.
    logic trace_live;
    logic trace_cut;
    logic trace_completed;

    assign trace_live = trace_running & (trace_active | trace_start);
    assign trace_cut = trace_live & ~adc_running;
    assign trace_completed = trace_running & ~trace_live;

    // Word count against the queue
    logic [1:0]  word_count;
    logic        word_changed;
    logic [2:0]  hit;
    logic        match;
    logic        start_now;
    logic        refuse_match;
    descriptor_t matched;

    assign word_count = read_word[31:30];
    assign word_changed = read_valid & ~resuming & (word_count != reference_count);

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            hit[slot] = queue_valid[slot] & (queue[slot].count == word_count);
        end
    end

    assign match = word_changed & (|hit);
    assign start_now = match & ~trace_live;
    assign refuse_match = match & trace_live;
    assign matched = ({$bits(descriptor_t){hit[0]}} & queue[0]) | ({$bits(descriptor_t){hit[1]}} & queue[1]) | ({$bits(descriptor_t){hit[2]}} & queue[2]);

    // Entries leaving the queue. Counts in the queue are all different, so
    // at most one entry hits and the ones before it were skipped.
    logic [2:0] ahead;
    logic [2:0] removed;
    logic [2:0] retired;

    assign ahead = {1'b0, match & hit[2], match & (hit[1] | hit[2])};
    assign removed = {3{resuming}} | {match & hit[2], match & (hit[1] | hit[2]), match};
    assign retired = queue_valid & ({3{resuming}} | ahead);

    // Lost traces of the old state
    logic lost_first;
    logic lost_last;
    logic done_last;

    always_comb begin
        lost_first = (refuse_match & matched.first) | (trace_cut & trace_first);
        lost_last = (refuse_match & matched.last) | (trace_cut & running_last);
        for (int slot = 0; slot < 3; slot++) begin
            lost_first = lost_first | (retired[slot] & queue[slot].first);
            lost_last = lost_last | (retired[slot] & queue[slot].last);
        end
    end

    assign done_last = trace_completed & running_last;

    // Queue after removal
    descriptor_t [2:0] shifted;
    logic [2:0]        shifted_valid;

    always_comb begin
        shifted = queue;
        shifted_valid = queue_valid;
        if (removed[2]) begin
            shifted_valid = 3'b000;
        end else if (removed[1]) begin
            shifted[0] = queue[2];
            shifted_valid = {2'b00, queue_valid[2]};
        end else if (removed[0]) begin
            shifted[0] = queue[1];
            shifted[1] = queue[2];
            shifted_valid = {1'b0, queue_valid[2:1]};
        end
    end

    // Step completion: the last descriptor has ended, no older trace still
    // runs, and nothing of the step is left in the queue.
    logic closing;
    logic complete_now;
    logic completed_row_empty;

    assign closing = step_closing | lost_last | done_last;
    assign complete_now = closing & ~(trace_running & ~trace_completed & ~trace_cut) & ~start_now & ~shifted_valid[0];
    assign completed_row_empty = ~(row_has_trace | trace_completed);

    // Incoming trigger, taken after this cycle's word. While the ADC side is
    // in reset or has not sent its first word, each trigger is retired as
    // missed. A trigger that finds three descriptors queued is refused and
    // leaves the count alone.
    logic        incoming_retired;
    logic        incoming_refused;
    logic        incoming_lost;
    logic        incoming_accepted;
    logic [1:0]  count_next;
    descriptor_t incoming;

    assign incoming_retired = trigger_valid & resuming;
    assign incoming_refused = trigger_valid & ~resuming & queue_valid[2];
    assign incoming_lost = incoming_retired | incoming_refused;
    assign incoming_accepted = trigger_valid & ~resuming & ~queue_valid[2];
    assign count_next = {trigger_count[0], ~trigger_count[1]};
    assign incoming = {trigger_pump_on, trigger_first, trigger_last, trigger_step, count_next};

    // The queue stays packed from slot 0, so the first free slot is the tail
    logic [2:0]        append_slot;
    descriptor_t [2:0] queue_next;
    logic [2:0]        queue_valid_next;

    assign append_slot = {3{incoming_accepted}} & {shifted_valid[1] & ~shifted_valid[2], shifted_valid[0] & ~shifted_valid[1], ~shifted_valid[0]};

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            queue_next[slot] = append_slot[slot] ? incoming : shifted[slot];
        end
    end

    assign queue_valid_next = shifted_valid | append_slot;

    // Row handover waits for the lanes to drain and the readout to be free
    logic handover;

    assign handover = pending_valid & even_lane_idle & odd_lane_idle & ~trace_active & ~readout_active;

    // Port status for the next cycle
    logic trace_running_next;
    logic accumulate_buffer_next;
    logic pending_valid_next;
    logic pending_buffer_next;
    logic row_buffer_next;
    logic chan_free_next;

    assign trace_running_next = start_now | (trace_running & ~trace_completed & ~trace_cut);
    assign accumulate_buffer_next = accumulate_buffer ^ complete_now;
    assign pending_valid_next = complete_now | (pending_valid & ~handover);
    assign pending_buffer_next = complete_now ? accumulate_buffer : pending_buffer;
    assign row_buffer_next = handover ? pending_buffer : row_buffer;
    assign chan_free_next = ~(pending_valid_next & (pending_buffer_next == accumulate_buffer_next)) & ~((handover | readout_active) & (row_buffer_next == accumulate_buffer_next));

    // Marked rows
    logic mark_now;

    assign mark_now = resuming & step_open & ~step_marked;

    // Queue, count and trace state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= '0;
            queue_valid <= 3'b000;
            trigger_count <= 2'b00;
            trace_running <= 1'b0;
            running_last <= 1'b0;
        end else begin
            queue <= queue_next;
            queue_valid <= queue_valid_next;
            if (incoming_accepted || incoming_retired) begin
                trigger_count <= count_next;
            end
            trace_running <= trace_running_next;
            if (start_now) begin
                running_last <= matched.last;
            end
        end
    end

    // Reference count, taken from every word once the ADC side runs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_count <= 2'b00;
            reference_valid <= 1'b0;
        end else begin
            if (read_valid && adc_running) begin
                reference_count <= word_count;
            end
            reference_valid <= adc_running & (reference_valid | read_valid);
        end
    end

    // Step state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_first <= 1'b0;
            step_closing <= 1'b0;
            row_has_trace <= 1'b0;
            step_open <= 1'b0;
            open_step <= 6'd0;
            step_marked <= 1'b0;
            accumulate_buffer <= 1'b0;
        end else begin
            carry_first <= (~complete_now & ~start_now & (carry_first | lost_first)) | (incoming_lost & trigger_first);
            step_closing <= (~complete_now & closing) | (incoming_lost & trigger_last);
            row_has_trace <= ~complete_now & (row_has_trace | trace_completed);
            step_open <= trigger_valid | (step_open & ~complete_now);
            if (trigger_valid) begin
                open_step <= trigger_step;
            end
            step_marked <= ~complete_now & (step_marked | mark_now);
            accumulate_buffer <= accumulate_buffer_next;
        end
    end

    // Finished rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_buffer <= 1'b0;
            pending_step <= 6'd0;
            pending_empty <= 1'b0;
            row_start <= 1'b0;
            row_buffer <= 1'b0;
            row_step <= 6'd0;
            row_empty <= 1'b0;
        end else begin
            pending_valid <= pending_valid_next;
            if (complete_now) begin
                pending_buffer <= accumulate_buffer;
                pending_step <= open_step;
                pending_empty <= completed_row_empty;
            end
            row_start <= handover;
            if (handover) begin
                row_buffer <= pending_buffer;
                row_step <= pending_step;
                row_empty <= pending_empty;
            end
        end
    end

    // Words and trace settings to the binner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_sample0 <= 14'd0;
            word_sample1 <= 14'd0;
            trace_start <= 1'b0;
            trace_bin_select <= 2'd0;
            trace_offset <= 16'd0;
            trace_first <= 1'b0;
            trace_pump_on <= 1'b0;
            trace_buffer <= 1'b0;
            trace_abort <= 1'b0;
        end else begin
            word_valid <= read_valid;
            if (read_valid) begin
                word_sample0 <= read_word[13:0];
                word_sample1 <= read_word[27:14];
            end
            trace_start <= start_now;
            if (start_now) begin
                trace_bin_select <= bin_select;
                trace_offset <= range_offset;
                trace_first <= matched.first | carry_first | lost_first;
                trace_pump_on <= matched.pump_on;
                trace_buffer <= accumulate_buffer;
            end
            trace_abort <= trace_cut;
        end
    end

    // The lanes forget their history when the binner drops the cut trace
    assign clear_history = trace_abort;

    // Ports and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_free <= 1'b0;
            chan_busy <= 1'b0;
            missed_traces <= 3'd0;
            refused_triggers <= 2'd0;
            marked_row <= 1'b0;
            marked_step <= 6'd0;
            overrange_samples <= 2'd0;
        end else begin
            chan_free <= chan_free_next;
            chan_busy <= (|queue_valid_next) | trace_running_next;
            missed_traces <= 3'(retired[0]) + 3'(retired[1]) + 3'(retired[2]) + 3'(trace_cut) + 3'(incoming_retired);
            refused_triggers <= 2'(refuse_match) + 2'(incoming_refused);
            marked_row <= mark_now;
            if (mark_now) begin
                marked_step <= open_step;
            end
            overrange_samples <= read_valid ? {read_word[29] & read_word[28], read_word[29] ^ read_word[28]} : 2'd0;
        end
    end

    // At most one row waits for the readout
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(complete_now && pending_valid && !handover))
                else $error("chan_trace_ctrl: step complete while the previous row still waits");
        end
    end

endmodule
