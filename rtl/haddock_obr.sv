// Haddock-OBR egress burst deskew and reassembly port
module haddock_obr #(
    parameter int EB_DEPTH = 14,
    parameter int SCAN_CHAINS = 16
) (
    // clocks and resets
    input  logic                   core_clk,
    input  logic                   cfg_clk,
    input  logic                   rxclk0,
    input  logic                   rxclk1,
    input  logic                   rxclk2,
    input  logic                   rxclk3,
    input  logic                   rst_core_n,
    input  logic                   rst_cfg_n,
    input  logic                   rst_rx0_n,
    input  logic                   rst_rx1_n,
    input  logic                   rst_rx2_n,
    input  logic                   rst_rx3_n,

    // lanes, west
    input  logic [63:0]            rx0_data,
    input  logic                   rx0_valid,
    input  logic [63:0]            rx1_data,
    input  logic                   rx1_valid,
    input  logic [63:0]            rx2_data,
    input  logic                   rx2_valid,
    input  logic [63:0]            rx3_data,
    input  logic                   rx3_valid,

    // stream master, east
    output logic [255:0]           m_axis_tdata,
    output logic [31:0]            m_axis_tkeep,
    output logic                   m_axis_tlast,
    output logic [4:0]             m_axis_tid,
    output logic                   m_axis_tvalid,
    input  logic                   m_axis_tready,

    // AXI4-Lite slave, north
    input  logic [11:0]            s_axil_awaddr,
    input  logic                   s_axil_awvalid,
    output logic                   s_axil_awready,
    input  logic [31:0]            s_axil_wdata,
    input  logic [3:0]             s_axil_wstrb,
    input  logic                   s_axil_wvalid,
    output logic                   s_axil_wready,
    output logic [1:0]             s_axil_bresp,
    output logic                   s_axil_bvalid,
    input  logic                   s_axil_bready,
    input  logic [11:0]            s_axil_araddr,
    input  logic                   s_axil_arvalid,
    output logic                   s_axil_arready,
    output logic [31:0]            s_axil_rdata,
    output logic [1:0]             s_axil_rresp,
    output logic                   s_axil_rvalid,
    input  logic                   s_axil_rready,

    // test, north
    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // chains are stitched after synthesis
    assign scan_out = '0;

    // domain resets
    // The lanes' read side takes the core reset from a third synchronizer stage, so it
    // leaves reset one cycle after the rest of the core. The reset enters the deskew's pop
    // through lane_ready and head_valid, and behind the buffer tree of the core-wide reset
    // it set the worst setup paths of the block.
    logic core_reset_n;
    logic core_read_reset_n;
    logic cfg_reset_n;

    obr_reset_sync #(.DELAYED(1'b1)) u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .reset_n   (core_reset_n),
        .delayed_n (core_read_reset_n)
    );

    obr_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk),
        .rst_n     (rst_cfg_n),
        .test_mode (test_mode),
        .reset_n   (cfg_reset_n),
        .delayed_n ()
    );

    // lane front ends
    logic [3:0]   lane_ready;
    logic [3:0]   head_valid;
    logic [255:0] head_data;
    logic [3:0]   head_marker;
    logic [3:0]   head_lost;
    logic [3:0]   head_pattern;
    logic [3:0]   head_backlog;
    logic [3:0]   head_flush;
    logic [3:0]   head_dead;
    logic [3:0]   head_window;
    logic [3:0]   head_broken;
    logic [3:0]   head_clean;
    logic [31:0]  head_gap;
    logic [3:0]   head_long;
    logic [3:0]   copy_here;
    logic [3:0]   copy_after;
    logic         flush_open;
    logic         report_now;
    logic [3:0]   lane_pop;

    obr_lane_front_end #(.EB_DEPTH(EB_DEPTH)) u_lane0 (
        .rx_clk       (rxclk0),
        .rst_rx_n     (rst_rx0_n),
        .rx_data      (rx0_data),
        .rx_valid     (rx0_valid),
        .core_clk     (core_clk),
        .rst_core_n   (rst_core_n),
        .core_reset_n (core_read_reset_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .lane_ready   (lane_ready[0]),
        .head_valid   (head_valid[0]),
        .head_data    (head_data[63:0]),
        .head_marker  (head_marker[0]),
        .head_lost    (head_lost[0]),
        .head_pattern (head_pattern[0]),
        .head_backlog (head_backlog[0]),
        .head_flush   (head_flush[0]),
        .head_dead    (head_dead[0]),
        .head_window  (head_window[0]),
        .head_broken  (head_broken[0]),
        .head_clean   (head_clean[0]),
        .head_gap     (head_gap[7:0]),
        .head_long    (head_long[0]),
        .copy_here    (copy_here[0]),
        .copy_after   (copy_after[0]),
        .flush_open   (flush_open),
        .report_now   (report_now),
        .pop          (lane_pop[0])
    );

    obr_lane_front_end #(.EB_DEPTH(EB_DEPTH)) u_lane1 (
        .rx_clk       (rxclk1),
        .rst_rx_n     (rst_rx1_n),
        .rx_data      (rx1_data),
        .rx_valid     (rx1_valid),
        .core_clk     (core_clk),
        .rst_core_n   (rst_core_n),
        .core_reset_n (core_read_reset_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .lane_ready   (lane_ready[1]),
        .head_valid   (head_valid[1]),
        .head_data    (head_data[127:64]),
        .head_marker  (head_marker[1]),
        .head_lost    (head_lost[1]),
        .head_pattern (head_pattern[1]),
        .head_backlog (head_backlog[1]),
        .head_flush   (head_flush[1]),
        .head_dead    (head_dead[1]),
        .head_window  (head_window[1]),
        .head_broken  (head_broken[1]),
        .head_clean   (head_clean[1]),
        .head_gap     (head_gap[15:8]),
        .head_long    (head_long[1]),
        .copy_here    (copy_here[1]),
        .copy_after   (copy_after[1]),
        .flush_open   (flush_open),
        .report_now   (report_now),
        .pop          (lane_pop[1])
    );

    obr_lane_front_end #(.EB_DEPTH(EB_DEPTH)) u_lane2 (
        .rx_clk       (rxclk2),
        .rst_rx_n     (rst_rx2_n),
        .rx_data      (rx2_data),
        .rx_valid     (rx2_valid),
        .core_clk     (core_clk),
        .rst_core_n   (rst_core_n),
        .core_reset_n (core_read_reset_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .lane_ready   (lane_ready[2]),
        .head_valid   (head_valid[2]),
        .head_data    (head_data[191:128]),
        .head_marker  (head_marker[2]),
        .head_lost    (head_lost[2]),
        .head_pattern (head_pattern[2]),
        .head_backlog (head_backlog[2]),
        .head_flush   (head_flush[2]),
        .head_dead    (head_dead[2]),
        .head_window  (head_window[2]),
        .head_broken  (head_broken[2]),
        .head_clean   (head_clean[2]),
        .head_gap     (head_gap[23:16]),
        .head_long    (head_long[2]),
        .copy_here    (copy_here[2]),
        .copy_after   (copy_after[2]),
        .flush_open   (flush_open),
        .report_now   (report_now),
        .pop          (lane_pop[2])
    );

    obr_lane_front_end #(.EB_DEPTH(EB_DEPTH)) u_lane3 (
        .rx_clk       (rxclk3),
        .rst_rx_n     (rst_rx3_n),
        .rx_data      (rx3_data),
        .rx_valid     (rx3_valid),
        .core_clk     (core_clk),
        .rst_core_n   (rst_core_n),
        .core_reset_n (core_read_reset_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .lane_ready   (lane_ready[3]),
        .head_valid   (head_valid[3]),
        .head_data    (head_data[255:192]),
        .head_marker  (head_marker[3]),
        .head_lost    (head_lost[3]),
        .head_pattern (head_pattern[3]),
        .head_backlog (head_backlog[3]),
        .head_flush   (head_flush[3]),
        .head_dead    (head_dead[3]),
        .head_window  (head_window[3]),
        .head_broken  (head_broken[3]),
        .head_clean   (head_clean[3]),
        .head_gap     (head_gap[31:24]),
        .head_long    (head_long[3]),
        .copy_here    (copy_here[3]),
        .copy_after   (copy_after[3]),
        .flush_open   (flush_open),
        .report_now   (report_now),
        .pop          (lane_pop[3])
    );

    // event pulses for the counters, bit order of the counter map
    logic [17:0] core_events;

    // lane alignment
    logic         dsk_valid;
    logic [255:0] dsk_data;
    logic         dsk_sop;
    logic         dsk_eop;
    logic         dsk_hdr_ok;
    logic         dsk_abort;

    obr_deskew #(.EB_DEPTH(EB_DEPTH)) u_deskew (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .lane_ready       (lane_ready),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_marker      (head_marker),
        .head_lost        (head_lost),
        .head_pattern     (head_pattern),
        .head_backlog     (head_backlog),
        .head_flush       (head_flush),
        .head_dead        (head_dead),
        .head_window      (head_window),
        .head_broken      (head_broken),
        .head_clean       (head_clean),
        .head_gap         (head_gap),
        .head_long        (head_long),
        .copy_here        (copy_here),
        .copy_after       (copy_after),
        .flush_open       (flush_open),
        .report_now       (report_now),
        .pop              (lane_pop),
        .dsk_valid        (dsk_valid),
        .dsk_data         (dsk_data),
        .dsk_sop          (dsk_sop),
        .dsk_eop          (dsk_eop),
        .dsk_hdr_ok       (dsk_hdr_ok),
        .dsk_abort        (dsk_abort),
        .ev_header_error  (core_events[1]),
        .ev_marker_discard(core_events[2]),
        .ev_burst_abort   (core_events[3]),
        .ev_lane_lost     (core_events[17:14])
    );

    // schedule access from the register file
    logic        tbl_req;
    logic        tbl_write;
    logic [5:0]  tbl_addr;
    logic [27:0] tbl_wdata;
    logic        tbl_ack;
    logic        tbl_error;
    logic [27:0] tbl_rdata;
    logic        swap_req;
    logic        swap_pending;
    logic        sched_running;
    logic        active_table;

    // accepted header, payload and end of burst toward the buffer
    logic         sc_hdr_valid;
    logic         sc_hdr_match;
    logic [4:0]   sc_hdr_source;
    logic [7:0]   sc_hdr_sequence;
    logic         sc_hdr_first;
    logic         sc_hdr_last;
    logic [8:0]   sc_hdr_length;
    logic [4:0]   sc_hdr_last_bytes;
    logic         sc_word_valid;
    logic [255:0] sc_word_data;
    logic         sc_end_valid;
    logic         sc_end_good;
    logic         sc_epoch;

    obr_slot_check u_slot_check (
        .core_clk             (core_clk),
        .core_reset_n         (core_reset_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .dsk_valid            (dsk_valid),
        .dsk_data             (dsk_data),
        .dsk_sop              (dsk_sop),
        .dsk_eop              (dsk_eop),
        .dsk_hdr_ok           (dsk_hdr_ok),
        .dsk_abort            (dsk_abort),
        .tbl_req              (tbl_req),
        .tbl_write            (tbl_write),
        .tbl_addr             (tbl_addr),
        .tbl_wdata            (tbl_wdata),
        .tbl_ack              (tbl_ack),
        .tbl_error            (tbl_error),
        .tbl_rdata            (tbl_rdata),
        .swap_req             (swap_req),
        .swap_pending         (swap_pending),
        .sched_running        (sched_running),
        .active_table         (active_table),
        .sc_hdr_valid         (sc_hdr_valid),
        .sc_hdr_match         (sc_hdr_match),
        .sc_hdr_source        (sc_hdr_source),
        .sc_hdr_sequence      (sc_hdr_sequence),
        .sc_hdr_first         (sc_hdr_first),
        .sc_hdr_last          (sc_hdr_last),
        .sc_hdr_length        (sc_hdr_length),
        .sc_hdr_last_bytes    (sc_hdr_last_bytes),
        .sc_word_valid        (sc_word_valid),
        .sc_word_data         (sc_word_data),
        .sc_end_valid         (sc_end_valid),
        .sc_end_good          (sc_end_good),
        .sc_epoch             (sc_epoch),
        .ev_not_running       (core_events[4]),
        .ev_slot_invalid      (core_events[5]),
        .ev_schedule_mismatch (core_events[6]),
        .ev_crc_error         (core_events[8]),
        .ev_epoch             (core_events[13])
    );

    // bank read port of the release
    logic         rd_req;
    logic [9:0]   rd_addr;
    logic         rd_grant;
    logic         rd_data_valid;
    logic [255:0] rd_data;

    // completed-frame queue and page return
    logic         desc_valid;
    logic [6:0]   desc_head_page;
    logic [9:0]   desc_length;
    logic [4:0]   desc_last_bytes;
    logic [4:0]   desc_source;
    logic         desc_pop;
    logic         page_free_valid;
    logic [6:0]   page_free;
    logic [6:0]   next_page_query;
    logic [6:0]   next_page;
    logic [7:0]   free_pages;

    obr_reassembly u_reassembly (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .sc_hdr_valid      (sc_hdr_valid),
        .sc_hdr_match      (sc_hdr_match),
        .sc_hdr_source     (sc_hdr_source),
        .sc_hdr_sequence   (sc_hdr_sequence),
        .sc_hdr_first      (sc_hdr_first),
        .sc_hdr_last       (sc_hdr_last),
        .sc_hdr_length     (sc_hdr_length),
        .sc_hdr_last_bytes (sc_hdr_last_bytes),
        .sc_word_valid     (sc_word_valid),
        .sc_word_data      (sc_word_data),
        .sc_end_valid      (sc_end_valid),
        .sc_end_good       (sc_end_good),
        .sc_epoch          (sc_epoch),
        .rd_req            (rd_req),
        .rd_addr           (rd_addr),
        .rd_grant          (rd_grant),
        .rd_data_valid     (rd_data_valid),
        .rd_data           (rd_data),
        .desc_valid        (desc_valid),
        .desc_head_page    (desc_head_page),
        .desc_length       (desc_length),
        .desc_last_bytes   (desc_last_bytes),
        .desc_source       (desc_source),
        .desc_pop          (desc_pop),
        .page_free_valid   (page_free_valid),
        .page_free         (page_free),
        .next_page_query   (next_page_query),
        .next_page         (next_page),
        .free_pages        (free_pages),
        .ev_burst_ok       (core_events[0]),
        .ev_sequence_error (core_events[7]),
        .ev_no_pages       (core_events[9]),
        .ev_frame_done     (core_events[10]),
        .ev_frame_aged     (core_events[11])
    );

    // epoch release onto the stream
    obr_epoch_release u_epoch_release (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .desc_valid      (desc_valid),
        .desc_head_page  (desc_head_page),
        .desc_length     (desc_length),
        .desc_last_bytes (desc_last_bytes),
        .desc_source     (desc_source),
        .desc_pop        (desc_pop),
        .next_page_query (next_page_query),
        .next_page       (next_page),
        .page_free_valid (page_free_valid),
        .page_free       (page_free),
        .rd_req          (rd_req),
        .rd_addr         (rd_addr),
        .rd_grant        (rd_grant),
        .rd_data_valid   (rd_data_valid),
        .rd_data         (rd_data),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tid      (m_axis_tid),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .ev_frame_sent   (core_events[12])
    );

    // register file
    obr_config u_config (
        .cfg_clk        (cfg_clk),
        .cfg_reset_n    (cfg_reset_n),
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_error      (tbl_error),
        .tbl_rdata      (tbl_rdata),
        .swap_req       (swap_req),
        .swap_pending   (swap_pending),
        .sched_running  (sched_running),
        .active_table   (active_table),
        .free_pages     (free_pages),
        .core_events    (core_events)
    );

endmodule
