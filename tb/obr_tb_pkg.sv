// Bench types, burst builder and reference model of haddock_obr
package obr_tb_pkg;

    // burst format
    localparam bit [47:0] MARKER_PATTERN = 48'hD5E7_1A92_4C3B;
    localparam int PAGES = 128;
    localparam int PAGE_WORDS = 8;
    localparam int MAX_FRAME_WORDS = 512;
    localparam int MAX_BURST_WORDS = 511;

    // register map
    localparam bit [11:0] REG_ID = 12'h000;
    localparam bit [11:0] REG_SCRATCH = 12'h004;
    localparam bit [11:0] REG_CORE_STATE = 12'h008;
    localparam bit [11:0] REG_CONTROL = 12'h010;
    localparam bit [11:0] REG_STATUS = 12'h014;
    localparam bit [11:0] REG_STICKY = 12'h018;
    localparam bit [11:0] REG_FREE_PAGES = 12'h01C;
    localparam bit [11:0] REG_COUNT = 12'h100;
    localparam bit [11:0] REG_SHADOW = 12'h400;
    localparam bit [31:0] ID_VALUE = 32'h4F42_5201;

    // responses, with one extra code for a transaction that a cfg reset ended
    localparam int RESP_OKAY = 0;
    localparam int RESP_SLVERR = 2;
    localparam int RESP_DECERR = 3;
    localparam int RESP_NONE = 4;

    // counters
    localparam int COUNTERS = 18;
    localparam int BURSTS_OK = 0;
    localparam int HEADER_ERRORS = 1;
    localparam int MARKER_DISCARDS = 2;
    localparam int BURST_ABORTS = 3;
    localparam int NOT_RUNNING = 4;
    localparam int SLOT_INVALID = 5;
    localparam int SCHEDULE_MISMATCH = 6;
    localparam int SEQUENCE_ERRORS = 7;
    localparam int CRC_ERRORS = 8;
    localparam int NO_PAGES = 9;
    localparam int FRAMES_DONE = 10;
    localparam int FRAMES_AGED = 11;
    localparam int FRAMES_SENT = 12;
    localparam int EPOCHS = 13;
    localparam int LANE0_LOSSES = 14;

    // kinds of uncertain window
    localparam int WINDOW_NONE = 0;
    localparam int WINDOW_START = 1;
    localparam int WINDOW_RESET = 2;
    localparam int WINDOW_LANE = 3;

    function automatic string counter_name(int index);
        case (index)
            0: return "BURSTS_OK";
            1: return "HEADER_ERRORS";
            2: return "MARKER_DISCARDS";
            3: return "BURST_ABORTS";
            4: return "NOT_RUNNING";
            5: return "SLOT_INVALID";
            6: return "SCHEDULE_MISMATCH";
            7: return "SEQUENCE_ERRORS";
            8: return "CRC_ERRORS";
            9: return "NO_PAGES";
            10: return "FRAMES_DONE";
            11: return "FRAMES_AGED";
            12: return "FRAMES_SENT";
            13: return "EPOCHS";
            default: return $sformatf("LANE%0d_LOSSES", index - 14);
        endcase
    endfunction

    // Set by the latency bench only: the word it waits for, and when each half of it
    // was written into a buffer macro.
    bit probe_armed = 0;
    bit [255:0] probe_word;
    realtime probe_low_time;
    realtime probe_high_time;

    // error reporting shared by every part of the bench
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 30) begin
            $display("BENCH FAIL %0t: %s", $time, message);
        end
    endfunction

    // header check, CRC-8/SMBUS over bits 39:0, bits 7:0 first
    function automatic bit [7:0] crc8(bit [39:0] fields);
        bit [7:0] crc = 8'h00;
        for (int i = 0; i < 5; i++) begin
            crc ^= fields[8*i +: 8];
            for (int b = 0; b < 8; b++) begin
                crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
            end
        end
        return crc;
    endfunction

    // Ethernet CRC-32, reflected
    function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
        crc ^= {24'h0, data};
        for (int b = 0; b < 8; b++) begin
            crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return crc;
    endfunction

    function automatic bit [31:0] crc32_word(bit [31:0] crc, bit [255:0] word);
        for (int k = 0; k < 32; k++) begin
            crc = crc32_byte(crc, word[8*k +: 8]);
        end
        return crc;
    endfunction

    function automatic bit crc_self_test();
        bit [31:0] crc32 = 32'hFFFF_FFFF;
        bit [7:0] crc8_value = 8'h00;
        string text = "123456789";
        for (int i = 0; i < 9; i++) begin
            crc32 = crc32_byte(crc32, text[i]);
            crc8_value ^= text[i];
            for (int b = 0; b < 8; b++) begin
                crc8_value = crc8_value[7] ? ((crc8_value << 1) ^ 8'h07) : (crc8_value << 1);
            end
        end
        return ((crc32 ^ 32'hFFFF_FFFF) == 32'hCBF4_3926) && (crc8_value == 8'hF4);
    endfunction

    // schedule entry
    function automatic bit [27:0] make_entry(bit valid, int source, int length, bit end_of_epoch,
                                             bit [11:0] spare = 12'h000);
        return {spare, end_of_epoch, length[8:0], source[4:0], valid};
    endfunction

    function automatic int pages_for(int words);
        return (words + PAGE_WORDS - 1) / PAGE_WORDS;
    endfunction

    // One burst as it goes onto the lanes, with the faults that a test asks for.
    class obr_tb_burst;
        int id;
        bit [4:0] source;
        bit [5:0] slot;
        int length;
        bit [7:0] sequence_number;
        bit first;
        bit last;
        bit [4:0] last_bytes;
        bit [7:0] tag;
        bit [255:0] payload[$];

        int flip_header_bit = -1;
        bit bad_crc = 0;
        int kill_marker_lane = -1;
        bit [3:0] kill_marker_mask = 4'b0000;
        int stale_tag_lane = -1;
        int far_tag_lane = -1;
        int stray_lane = -1;
        int stray_words[4] = '{0, 0, 0, 0};
        bit stray_loss = 0;
        bit [191:0] header_extra = '0;
        int gap_lane = -1;
        int gap_at = 0;
        int gap_words = 0;
        bit overflow = 0;
        bit may = 0;

        // lane timing, filled when the burst is placed
        realtime marker_launch[4];
        realtime end_launch[4];
        real skew_words;

        function new(int id, int source, int slot, int length, int sequence_number, bit first, bit last,
                     int last_bytes, int epoch);
            this.id = id;
            this.source = source[4:0];
            this.slot = slot[5:0];
            this.length = length;
            this.sequence_number = sequence_number[7:0];
            this.first = first;
            this.last = last;
            this.last_bytes = last_bytes[4:0];
            this.tag = {epoch[1:0], slot[5:0]};
            for (int w = 0; w < length; w++) begin
                payload.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                   w[15:0], id[15:0]});
            end
        endfunction

        function bit [39:0] header_fields();
            return {5'b0, last_bytes, last, first, sequence_number, length[8:0], slot, source};
        endfunction

        function bit [255:0] header_word();
            bit [255:0] word = '0;
            word[39:0] = header_fields();
            word[47:40] = crc8(header_fields());
            word[255:64] = header_extra;
            if (flip_header_bit >= 0) begin
                word[flip_header_bit] = !word[flip_header_bit];
            end
            return word;
        endfunction

        function bit header_good();
            return flip_header_bit < 0 || flip_header_bit > 255;
        endfunction

        function bit [255:0] trailer_word();
            bit [31:0] crc = crc32_word(32'hFFFF_FFFF, header_word());
            foreach (payload[w]) begin
                crc = crc32_word(crc, payload[w]);
            end
            crc ^= 32'hFFFF_FFFF;
            if (bad_crc) begin
                crc ^= 32'h0000_0100;
            end
            return {224'h0, crc};
        endfunction

        function bit [63:0] marker_word(int lane);
            if (lane == kill_marker_lane || kill_marker_mask[lane]) begin
                return {MARKER_PATTERN ^ 48'h0000_0000_0040, 8'h00, tag};
            end
            if (lane == stale_tag_lane) begin
                return {MARKER_PATTERN, 8'h00, tag - 8'd1};
            end
            if (lane == far_tag_lane) begin
                return {MARKER_PATTERN, 8'h00, tag + 8'd128};
            end
            return {MARKER_PATTERN, 8'h00, tag};
        endfunction

        // lane words in order: marker, header, payload, trailer
        function void lane_words(int lane, ref bit [63:0] words[$]);
            words.delete();
            if (lane == stray_lane) begin
                words.push_back({~MARKER_PATTERN, 16'h5A5A});
            end
            for (int w = 0; w < stray_words[lane]; w++) begin
                words.push_back({~MARKER_PATTERN, 8'hA5, 8'(w)});
            end
            words.push_back(marker_word(lane));
            words.push_back(header_word()[64*lane +: 64]);
            foreach (payload[w]) begin
                words.push_back(payload[w][64*lane +: 64]);
            end
            words.push_back(trailer_word()[64*lane +: 64]);
        endfunction

        // The deskew hunts through the rest of a burst that it drops, and there a
        // marker pattern in the payload would count as a marker.
        function void scrub_payload();
            foreach (payload[w]) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (payload[w][64*lane + 16 +: 48] == MARKER_PATTERN) begin
                        payload[w][64*lane + 16 +: 48] = ~MARKER_PATTERN;
                    end
                end
            end
        endfunction

        function int lane_word_count();
            return length + 3;
        endfunction
    endclass

    class obr_tb_frame;
        int source;
        bit [255:0] words[$];
        int last_bytes;
        bit may;
        int release_boundary;
        int first_burst;
        bit [7:0] sequence_number;
        bit fresh;

        function new(int source, int first_burst);
            this.source = source;
            this.first_burst = first_burst;
            this.may = 0;
            this.fresh = 0;
        endfunction

        function int pages();
            int held = pages_for(words.size());
            return held < 1 ? 1 : held;
        endfunction
    endclass

    // Burst-level reference model. It is told every burst, swap and
    // reset in the order that the bench causes them, and keeps the frames that
    // the stream must carry and a range for every counter.
    class obr_tb_model;
        bit [27:0] tables[2][64];
        bit [27:0] tables_other[2][64];
        bit table_known[2][64];
        bit table_either[2][64];
        int active;
        bit running;
        bit armed;
        bit sticky;
        int previous_slot;
        bit previous_valid;

        obr_tb_frame open_frame[32];
        obr_tb_frame completed[$];
        obr_tb_frame expected[$];
        int boundaries;
        bit boundary_at_end[$];
        int frames_received;
        int matched_boundary;

        longint count_min[COUNTERS];
        longint count_max[COUNTERS];

        int window;
        obr_tb_burst window_bursts[$];
        int lost_must;
        // An uncertain burst may end an epoch when no open frame can age, so that only the
        // release of frames completed earlier moves with its boundary. The model counts the
        // boundary as if the burst arrived, which is the earliest release, and EPOCHS gets a range.
        bit uncertain_boundaries = 0;
        // first bursts of the frames that the stream went past
        int skipped[$];
        bit trace = 0;

        function new();
            for (int t = 0; t < 2; t++) begin
                for (int s = 0; s < 64; s++) begin
                    table_known[t][s] = 0;
                    table_either[t][s] = 0;
                end
            end
            boundaries = 0;
            frames_received = 0;
            window = WINDOW_NONE;
            lost_must = 0;
            clear_core();
            sticky = 0;
        endfunction

        function void clear_core();
            active = 0;
            running = 0;
            armed = 0;
            previous_valid = 0;
            for (int s = 0; s < 32; s++) begin
                open_frame[s] = null;
            end
            completed.delete();
            for (int i = 0; i < COUNTERS; i++) begin
                count_min[i] = 0;
                count_max[i] = 0;
            end
        endfunction

        function void count(int index, int amount = 1);
            count_min[index] += amount;
            count_max[index] += amount;
        endfunction

        // pages
        function int pages_held_low();
            int held = 0;
            foreach (open_frame[s]) begin
                if (open_frame[s] != null) begin
                    held += open_frame[s].pages();
                end
            end
            foreach (completed[i]) begin
                held += completed[i].pages();
            end
            return held;
        endfunction

        function int pages_held_high();
            int held = pages_held_low();
            foreach (expected[i]) begin
                held += expected[i].pages();
            end
            return held;
        endfunction

        // host side, with written 1 when the entry must hold the value and 2 when it may
        function void shadow_written(int slot, bit [27:0] value, int written);
            int shadow = 1 - active;
            if (written == 1) begin
                tables[shadow][slot] = value;
                table_known[shadow][slot] = 1;
                table_either[shadow][slot] = 0;
            end else if (written == 2) begin
                tables_other[shadow][slot] = value;
                table_either[shadow][slot] = 1;
            end
        endfunction

        function bit shadow_read_ok(int slot, bit [27:0] value);
            int shadow = 1 - active;
            if (table_either[shadow][slot]) begin
                if (value == tables_other[shadow][slot] || !table_known[shadow][slot] ||
                    value == tables[shadow][slot]) begin
                    tables[shadow][slot] = value;
                    table_known[shadow][slot] = 1;
                    table_either[shadow][slot] = 0;
                    return 1;
                end
                return 0;
            end
            if (!table_known[shadow][slot]) begin
                return 1;
            end
            return value == tables[shadow][slot];
        endfunction

        function void swap_armed();
            if (!running) begin
                active = 1 - active;
                running = 1;
                armed = 0;
                previous_valid = 0;
            end else begin
                armed = 1;
            end
        endfunction

        function void core_reset();
            int lost = 0;
            foreach (expected[i]) begin
                if (!expected[i].may) begin
                    lost++;
                end
            end
            foreach (completed[i]) begin
                if (!completed[i].may) begin
                    lost++;
                end
            end
            lost_must += lost;
            expected.delete();
            clear_core();
            sticky = 1;
        endfunction

        // epoch boundary
        function void boundary(bit at_end = 0);
            count(EPOCHS);
            boundaries++;
            boundary_at_end.push_back(at_end);
            if (trace) begin
                $display("%0t model: epoch boundary %0d, %0d frames released", $time, boundaries, completed.size());
            end
            if (armed) begin
                active = 1 - active;
                armed = 0;
            end
            foreach (completed[i]) begin
                completed[i].release_boundary = boundaries;
                expected.push_back(completed[i]);
            end
            completed.delete();
            for (int s = 0; s < 32; s++) begin
                if (open_frame[s] != null) begin
                    if (!open_frame[s].fresh) begin
                        count(FRAMES_AGED);
                        open_frame[s] = null;
                    end else begin
                        open_frame[s].fresh = 0;
                    end
                end
            end
        endfunction

        // bursts
        function void burst(obr_tb_burst b);
            if (window != WINDOW_NONE) begin
                b.may = 1;
                window_bursts.push_back(b);
                return;
            end
            apply(b);
        endfunction

        function void window_begin(int kind);
            window = kind;
        endfunction

        function void window_end();
            int kind = window;
            window = WINDOW_NONE;
            foreach (window_bursts[i]) begin
                apply_uncertain(window_bursts[i], kind);
            end
            window_bursts.delete();
        endfunction

        // An uncertain burst is either lost, with the counts of its kind of loss, or
        // processed normally after the window. It must stand alone to keep the model exact.
        function void apply_uncertain(obr_tb_burst b, int kind);
            longint base_min[COUNTERS];
            longint base_max[COUNTERS];
            longint alternative[COUNTERS];
            longint alternative_max[COUNTERS];
            if (!b.first || !b.last || open_frame[b.source] != null) begin
                fail($sformatf("bench: uncertain burst %0d is not a whole frame", b.id));
            end
            base_min = count_min;
            base_max = count_max;
            for (int i = 0; i < COUNTERS; i++) begin
                alternative[i] = 0;
                alternative_max[i] = 0;
            end
            case (kind)
                WINDOW_START: begin
                    alternative[NOT_RUNNING] = 1;
                    alternative_max[NOT_RUNNING] = 1;
                end
                WINDOW_LANE: begin
                    alternative_max[BURST_ABORTS] = 1;
                    alternative_max[MARKER_DISCARDS] = 4;
                end
                WINDOW_RESET: begin
                    alternative_max[MARKER_DISCARDS] = 4;
                end
                default: begin
                end
            endcase
            apply(b);
            for (int i = 0; i < COUNTERS; i++) begin
                longint normal = count_max[i] - base_max[i];
                count_min[i] = base_min[i] + ((normal < alternative[i]) ? normal : alternative[i]);
                count_max[i] = base_max[i] + ((normal > alternative_max[i]) ? normal : alternative_max[i]);
            end
        endfunction

        function void drop_open(int source);
            open_frame[source] = null;
        endfunction

        function void apply(obr_tb_burst b);
            bit [27:0] entry;
            obr_tb_frame frame;
            int total;
            int needed;
            int free_low;
            int free_high;
            bit end_of_epoch;

            // A tag 128 away from the others is neither older nor newer, so every held
            // marker goes in one discard.
            if (b.far_tag_lane >= 0) begin
                count(MARKER_DISCARDS);
                return;
            end

            // A word in front of the marker counts as a lost marker, and the burst
            // behind it must still arrive. In front of a destroyed marker on the same
            // lane, the stray word is the checked first word and the destroyed marker
            // only shows the loss, so the one sure discard is counted below.
            if (b.stray_lane >= 0) begin
                if (b.stray_lane != b.kill_marker_lane) begin
                    count_min[MARKER_DISCARDS] += 1;
                end
                count_max[MARKER_DISCARDS] += 4;
            end

            // Stray words behind a dead burst come while the deskew hunts, where it may
            // count them or not. The burst behind them must still arrive.
            if (b.stray_words.sum() > 0) begin
                count_max[MARKER_DISCARDS] += 4;
            end

            // A burst without a full set of markers is lost at the deskew, and so is one behind
            // two or more stray words right after a trailer, where the lane counts as lost.
            if (b.kill_marker_lane >= 0 || b.kill_marker_mask != 4'b0000 || b.stale_tag_lane >= 0 || b.stray_loss) begin
                count_min[MARKER_DISCARDS] += 1;
                count_max[MARKER_DISCARDS] += 4;
                return;
            end
            if (!b.header_good()) begin
                count(HEADER_ERRORS);
                return;
            end

            // a lane that falls far behind overflows the others, which ends the burst
            if (b.overflow) begin
                count(BURST_ABORTS);
                for (int lane = 0; lane < 4; lane++) begin
                    if (lane != b.gap_lane) begin
                        count_min[LANE0_LOSSES + lane] += 1;
                        count_max[LANE0_LOSSES + lane] += 2;
                    end
                end
            end
            if (!running) begin
                count(NOT_RUNNING);
                return;
            end

            // epoch boundary before a header whose slot does not rise
            if (previous_valid && b.slot <= previous_slot) begin
                if (b.may) begin
                    fail($sformatf("bench: uncertain burst %0d falls on an epoch boundary", b.id));
                end
                boundary();
            end
            previous_slot = b.slot;
            previous_valid = 1;

            if (!table_known[active][b.slot] || table_either[active][b.slot]) begin
                fail($sformatf("bench: burst %0d looks up slot %0d of table %0d, which the bench never loaded",
                               b.id, b.slot, active));
                return;
            end
            entry = tables[active][b.slot];
            end_of_epoch = entry[15];

            // The end-of-epoch flag of the entry counts even when the burst is dropped.
            if (!entry[0]) begin
                count(SLOT_INVALID);
                drop_open(b.source);
                finish_burst(end_of_epoch, b);
                return;
            end
            if (entry[5:1] != b.source || entry[14:6] != b.length[8:0]) begin
                count(SCHEDULE_MISMATCH);
                drop_open(b.source);
                finish_burst(end_of_epoch, b);
                return;
            end
            // fragment order
            frame = open_frame[b.source];
            if (b.first) begin
                if (frame != null) begin
                    count(SEQUENCE_ERRORS);
                    drop_open(b.source);
                end
                frame = new(b.source, b.id);
                frame.may = b.may;
                total = b.length;
                needed = pages_for(b.length);
                if (needed < 1) begin
                    needed = 1;
                end
            end else begin
                if (frame == null || b.sequence_number != frame.sequence_number + 8'd1) begin
                    count(SEQUENCE_ERRORS);
                    drop_open(b.source);
                    finish_burst(end_of_epoch, b);
                    return;
                end
                total = frame.words.size() + b.length;
                needed = pages_for(total) - frame.pages();
                if (needed < 0) begin
                    needed = 0;
                end
            end
            if (total > MAX_FRAME_WORDS) begin
                count(SEQUENCE_ERRORS);
                drop_open(b.source);
                finish_burst(end_of_epoch, b);
                return;
            end

            // admission
            free_low = PAGES - pages_held_high();
            free_high = PAGES - pages_held_low();
            if (needed > free_low && needed <= free_high) begin
                fail($sformatf("bench: admission of burst %0d depends on release timing (needs %0d, free %0d to %0d)",
                               b.id, needed, free_low, free_high));
            end
            if (needed > free_low) begin
                count(NO_PAGES);
                drop_open(b.source);
                finish_burst(end_of_epoch, b);
                return;
            end

            // trailer
            if (b.overflow) begin
                drop_open(b.source);
                finish_burst(end_of_epoch, b);
                return;
            end
            if (b.bad_crc) begin
                count(CRC_ERRORS);
                drop_open(b.source);
                finish_burst(end_of_epoch, b);
                return;
            end
            count(BURSTS_OK);
            foreach (b.payload[w]) begin
                frame.words.push_back(b.payload[w]);
            end
            frame.sequence_number = b.sequence_number;
            frame.fresh = 1;
            if (b.may) begin
                frame.may = 1;
            end
            if (b.last) begin
                frame.last_bytes = b.last_bytes;
                open_frame[b.source] = null;
                if (frame.words.size() == 0) begin
                    count(SEQUENCE_ERRORS);
                end else begin
                    count(FRAMES_DONE);
                    completed.push_back(frame);
                end
            end else begin
                open_frame[b.source] = frame;
            end
            finish_burst(end_of_epoch, b);
        endfunction

        function void finish_burst(bit end_of_epoch, obr_tb_burst b);
            if (end_of_epoch) begin
                if (b.may && !uncertain_boundaries) begin
                    fail($sformatf("bench: uncertain burst %0d ends an epoch", b.id));
                end
                boundary(1);
                previous_valid = 0;
            end
        endfunction

        // stream side: the frame that the sink has just collected
        // Matches a frame from the stream with the oldest frame that it equals. Frames
        // skipped on the way are lost, which is an error unless they were uncertain.
        function string frame_received(int source, bit [255:0] words[$], bit [31:0] last_keep);
            string lost = "";
            string first_mismatch = "";
            for (int k = 0; k < expected.size(); k++) begin
                string mismatch = compare(expected[k], source, words, last_keep);
                if (mismatch == "") begin
                    for (int m = 0; m < k; m++) begin
                        if (!expected[0].may) begin
                            lost = {lost, $sformatf(" %0d", expected[0].first_burst)};
                            skipped.push_back(expected[0].first_burst);
                        end
                        void'(expected.pop_front());
                    end
                    matched_boundary = expected[0].release_boundary;
                    void'(expected.pop_front());
                    frames_received++;
                    if (lost != "") begin
                        return $sformatf("frames of bursts%s never came, the stream went on with source %0d",
                                         lost, source);
                    end
                    return "";
                end
                if (k == 0) begin
                    first_mismatch = mismatch;
                end
            end
            if (expected.size() == 0) begin
                return $sformatf("unexpected frame of source %0d, %0d words", source, words.size());
            end
            return $sformatf("frame of source %0d (%0d words) matches no expected frame; against burst %0d: %s",
                             source, words.size(), expected[0].first_burst, first_mismatch);
        endfunction

        function string compare(obr_tb_frame frame, int source, bit [255:0] words[$], bit [31:0] last_keep);
            bit [31:0] want_keep = (frame.last_bytes == 31) ? 32'hFFFF_FFFF : ((32'h1 << (frame.last_bytes + 1)) - 1);
            if (frame.source != source) begin
                return $sformatf("tid %0d, expected %0d", source, frame.source);
            end
            if (frame.words.size() != words.size()) begin
                return $sformatf("length %0d, expected %0d", words.size(), frame.words.size());
            end
            if (last_keep != want_keep) begin
                return $sformatf("last tkeep %h, expected %h", last_keep, want_keep);
            end
            foreach (words[w]) begin
                bit [255:0] mask = '1;
                if (w == words.size() - 1) begin
                    for (int k = 0; k < 32; k++) begin
                        mask[8*k +: 8] = {8{want_keep[k]}};
                    end
                end
                if ((words[w] & mask) != (frame.words[w] & mask)) begin
                    return $sformatf("word %0d is %h, expected %h", w, words[w], frame.words[w]);
                end
            end
            return "";
        endfunction

        function int must_pending();
            int pending = 0;
            foreach (expected[i]) begin
                if (!expected[i].may) begin
                    pending++;
                end
            end
            return pending;
        endfunction
    endclass

endpackage
