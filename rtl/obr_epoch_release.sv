// Epoch release: sends the frames completed before the last boundary.
// It takes one descriptor at a time from the reassembly's queue, follows the frame's
// page links and reads one word per cycle from the banks into a three-entry buffer.
// Every stream output comes straight from the stream register, which loads the buffer's
// head word whenever it is empty or handshakes, so m_axis_tready reaches only that load
// enable and the buffer's read side. A read is issued only when the buffer and the
// stream register together have room for it and the read still in flight, and a page
// goes back to the free list with the read of its last word.
module obr_epoch_release (
    input  logic         core_clk,
    input  logic         core_reset_n,

    input  logic         desc_valid,
    input  logic [6:0]   desc_head_page,
    input  logic [9:0]   desc_length,
    input  logic [4:0]   desc_last_bytes,
    input  logic [4:0]   desc_source,
    output logic         desc_pop,

    output logic [6:0]   next_page_query,
    input  logic [6:0]   next_page,
    output logic         page_free_valid,
    output logic [6:0]   page_free,

    output logic         rd_req,
    output logic [9:0]   rd_addr,
    input  logic         rd_grant,
    input  logic         rd_data_valid,
    input  logic [255:0] rd_data,

    output logic [255:0] m_axis_tdata,
    output logic [31:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic [4:0]   m_axis_tid,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    output logic         ev_frame_sent
);

    // frame being read
    logic       frame_active;
    logic [6:0] page;
    logic [2:0] offset;
    logic [9:0] words_left;
    logic [4:0] last_bytes;
    logic [4:0] source;
    logic       last_word;
    logic       page_end;

    // output buffer
    logic [1:0]   held;
    logic         read_in_flight;
    logic         buffer_pop;
    logic [1:0]   write_index;
    logic [1:0]   read_index;
    logic [255:0] buffer_data [3];
    logic [31:0]  buffer_keep [3];
    logic         buffer_last [3];
    logic [4:0]   buffer_id [3];
    logic [31:0]  arriving_keep;
    (* keep *) logic [255:0] head_data;
    (* keep *) logic [31:0]  head_keep;
    (* keep *) logic         head_last;
    (* keep *) logic [4:0]   head_id;
    logic         tag_load;

    // stream register
    logic         stream_load;
    logic         stream_valid;
    logic [255:0] stream_data;
    logic [31:0]  stream_keep;
    logic         stream_last;
    logic [4:0]   stream_id;

    // tag of the read in flight
    logic       tag_last;
    logic [4:0] tag_last_bytes;
    logic [4:0] tag_source;

    // read issue
    assign rd_req = frame_active && ({1'b0, held} + {2'b0, stream_valid} + {2'b0, read_in_flight} <= 3'd3);
    assign rd_addr = {page, offset};
    assign last_word = words_left == 10'd1;
    assign page_end = offset == 3'd7 || last_word;

    assign next_page_query = page;
    assign page_free_valid = rd_grant && page_end;
    assign page_free = page;

    assign desc_pop = desc_valid && (!frame_active || (rd_grant && last_word));

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            frame_active <= 1'b0;
        end else if (desc_pop) begin
            frame_active <= 1'b1;
        end else if (rd_grant && last_word) begin
            frame_active <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (desc_pop) begin
            page <= desc_head_page;
            offset <= 3'd0;
            words_left <= desc_length;
            last_bytes <= desc_last_bytes;
            source <= desc_source;
        end else if (rd_grant) begin
            if (offset == 3'd7) begin
                page <= next_page;
            end
            offset <= offset + 3'd1;
            words_left <= words_left - 10'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            read_in_flight <= 1'b0;
        end else begin
            read_in_flight <= rd_grant;
        end
    end

    always_ff @(posedge core_clk) begin
        if (rd_grant) begin
            tag_last <= last_word;
            tag_last_bytes <= last_bytes;
            tag_source <= source;
        end
    end

    // output buffer
    assign stream_load = !stream_valid || m_axis_tready;
    assign buffer_pop = stream_load && held != 2'd0;

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            arriving_keep[k] = !tag_last || k <= int'(tag_last_bytes);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            held <= 2'd0;
        end else begin
            held <= held - {1'b0, buffer_pop} + {1'b0, rd_data_valid};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            write_index <= 2'd0;
        end else if (rd_data_valid) begin
            write_index <= write_index == 2'd2 ? 2'd0 : write_index + 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            read_index <= 2'd0;
        end else if (buffer_pop) begin
            read_index <= read_index == 2'd2 ? 2'd0 : read_index + 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < 3; k++) begin
            if (rd_data_valid && write_index == 2'(k)) begin
                buffer_data[k] <= rd_data;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < 3; k++) begin
            if (rd_data_valid && write_index == 2'(k)) begin
                buffer_keep[k] <= arriving_keep;
                buffer_last[k] <= tag_last;
                buffer_id[k] <= tag_source;
            end
        end
    end

    // The buffer head is selected by a case with constant indexes. With the
    // array read by read_index instead, synthesis builds a fourth entry of 293
    // flops that nothing writes. The head wires are kept, and the tags' reset
    // comes in ahead of them, so that synthesis leaves the load select, which
    // m_axis_tready drives late in the cycle, alone in the last gate before
    // each stream flop.
    always_comb begin
        case (read_index)
            2'd1: begin
                head_data = buffer_data[1];
                head_keep = buffer_keep[1];
                head_last = buffer_last[1];
                head_id = buffer_id[1];
            end
            2'd2: begin
                head_data = buffer_data[2];
                head_keep = buffer_keep[2];
                head_last = buffer_last[2];
                head_id = buffer_id[2];
            end
            default: begin
                head_data = buffer_data[0];
                head_keep = buffer_keep[0];
                head_last = buffer_last[0];
                head_id = buffer_id[0];
            end
        endcase
        if (!core_reset_n) begin
            head_keep = '0;
            head_last = 1'b0;
            head_id = '0;
        end
    end

    assign tag_load = buffer_pop || !core_reset_n;

    // stream register
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            stream_valid <= 1'b0;
        end else if (stream_load) begin
            stream_valid <= held != 2'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (buffer_pop) begin
            stream_data <= head_data;
        end
    end

    // The tags are reset so that tkeep, tlast and tid are known while tvalid is low.
    always_ff @(posedge core_clk) begin
        if (tag_load) begin
            stream_keep <= head_keep;
            stream_last <= head_last;
            stream_id <= head_id;
        end
    end

    assign m_axis_tvalid = stream_valid;
    assign m_axis_tdata = stream_data;
    assign m_axis_tkeep = stream_keep;
    assign m_axis_tlast = stream_last;
    assign m_axis_tid = stream_id;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ev_frame_sent <= 1'b0;
        end else begin
            ev_frame_sent <= stream_valid && m_axis_tready && stream_last;
        end
    end

    // checks
    always_ff @(posedge core_clk) begin
        if (core_reset_n) begin
            assert (!(desc_pop && desc_length == 10'd0));
            assert (!(rd_data_valid && held == 2'd3 && !buffer_pop));
            assert (rd_data_valid == read_in_flight);
            // the stream register holds while tvalid waits for tready
            assert (!(stream_valid && !m_axis_tready && buffer_pop));
            assert ({1'b0, held} + {2'b0, stream_valid} + {2'b0, read_in_flight} <= 3'd4);
        end
    end

endmodule
