// Nerite-HTF track finder top level
module nerite_htf (
    input  wire         trg_clk,
    input  wire         cfg_clk,
    input  wire         trg_rst_n,
    input  wire         cfg_rst_n,
    input  wire         seg_valid,
    input  wire         seg_first,
    input  wire [2:0]   seg_layer,
    input  wire [127:0] seg_hits,
    output wire         trk_valid,
    output wire         trk_first,
    output wire [63:0]  trk_data,
    input  wire         l1a_valid,
    output wire         ro_valid,
    input  wire         ro_ready,
    output wire         ro_last,
    output wire [63:0]  ro_data,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [36:0]  scan_in,
    output wire [36:0]  scan_out
);

    // Must equal ROWS in htf_tile, which is never overridden
    localparam integer TILE_ROWS = 12;

    // Resets
    wire trg_rst_sync_n;
    wire cfg_rst_sync_n;

    htf_reset_sync u_trg_reset (
        .clk(trg_clk),
        .rst_n_in(trg_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(trg_rst_sync_n)
    );

    htf_reset_sync u_cfg_reset (
        .clk(cfg_clk),
        .rst_n_in(cfg_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(cfg_rst_sync_n)
    );

    // Registers and crossings
    wire        config_rst_n;
    wire        status_rst_n;
    wire [14:0] cfg_config;
    wire [79:0] cfg_status;
    wire [14:0] trg_config;
    wire        trg_ready;
    wire [79:0] trg_status;

    htf_regfile #(
        .ROWS(TILE_ROWS)
    ) u_regfile (
        .cfg_clk(cfg_clk),
        .rst_n(cfg_rst_sync_n),
        .config_rst_n(config_rst_n),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .cfg_config(cfg_config),
        .cfg_status(cfg_status)
    );

    htf_cdc u_cdc (
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .trg_clk(trg_clk),
        .trg_rst_n(trg_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .config_rst_n(config_rst_n),
        .status_rst_n(status_rst_n),
        .cfg_config(cfg_config),
        .trg_config(trg_config),
        .trg_ready(trg_ready),
        .trg_status(trg_status),
        .cfg_status(cfg_status)
    );

    // Feeder
    wire [3:0]   win_valid;
    wire [11:0]  win_layer;
    wire [343:0] win_hits;
    wire         beat_valid;
    wire [2:0]   slot_index;
    wire [2:0]   frame_threshold;
    wire         seg_write_valid;
    wire         seg_write_first;
    wire [9:0]   seg_write_entry;
    wire [127:0] seg_write_data;
    wire         frame_end;
    wire         frame_done;
    wire [47:0]  frame_meta;
    wire [15:0]  frames_count;
    wire [15:0]  errors_count;

    htf_feeder u_feeder (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .status_rst_n(status_rst_n),
        .scan_en(scan_en),
        .ready(trg_ready),
        .threshold(trg_config[2:0]),
        .seg_valid(seg_valid),
        .seg_first(seg_first),
        .seg_layer(seg_layer),
        .seg_hits(seg_hits),
        .win_valid(win_valid),
        .win_layer(win_layer),
        .win_hits(win_hits),
        .beat_valid(beat_valid),
        .slot_index(slot_index),
        .frame_threshold(frame_threshold),
        .ring_write_valid(seg_write_valid),
        .ring_write_first(seg_write_first),
        .ring_write_entry(seg_write_entry),
        .ring_write_data(seg_write_data),
        .frame_end(frame_end),
        .frame_done(frame_done),
        .frame_meta(frame_meta),
        .frames_count(frames_count),
        .errors_count(errors_count)
    );

    // Root clock gates, data flags and settings of the tiles
    wire [3:0]  tile_clk;
    wire [3:0]  win_end;
    wire [11:0] win_threshold;
    wire [3:0]  frame_data;

    htf_tile_control u_tile_control0 (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .ready(trg_ready),
        .beat_valid(beat_valid),
        .beat_received(win_valid[0]),
        .slot_index(slot_index),
        .window(win_hits[85:0]),
        .frame_end(frame_end),
        .frame_threshold(frame_threshold),
        .tile_clk(tile_clk[0]),
        .tile_end(win_end[0]),
        .threshold(win_threshold[2:0]),
        .frame_data(frame_data[0])
    );

    htf_tile_control u_tile_control1 (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .ready(trg_ready),
        .beat_valid(beat_valid),
        .beat_received(win_valid[1]),
        .slot_index(slot_index),
        .window(win_hits[171:86]),
        .frame_end(frame_end),
        .frame_threshold(frame_threshold),
        .tile_clk(tile_clk[1]),
        .tile_end(win_end[1]),
        .threshold(win_threshold[5:3]),
        .frame_data(frame_data[1])
    );

    htf_tile_control u_tile_control2 (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .ready(trg_ready),
        .beat_valid(beat_valid),
        .beat_received(win_valid[2]),
        .slot_index(slot_index),
        .window(win_hits[257:172]),
        .frame_end(frame_end),
        .frame_threshold(frame_threshold),
        .tile_clk(tile_clk[2]),
        .tile_end(win_end[2]),
        .threshold(win_threshold[8:6]),
        .frame_data(frame_data[2])
    );

    htf_tile_control u_tile_control3 (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .ready(trg_ready),
        .beat_valid(beat_valid),
        .beat_received(win_valid[3]),
        .slot_index(slot_index),
        .window(win_hits[343:258]),
        .frame_end(frame_end),
        .frame_threshold(frame_threshold),
        .tile_clk(tile_clk[3]),
        .tile_end(win_end[3]),
        .threshold(win_threshold[11:9]),
        .frame_data(frame_data[3])
    );

    // Tiles, halo links closed in a ring without registers
    wire [4 * 3 * TILE_ROWS - 1:0] halo_lo_out;
    wire [4 * TILE_ROWS - 1:0]     halo_hi_out;
    wire [959:0]                   cand_data;

    htf_tile u_tile0 (
        .trg_clk(tile_clk[0]),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0]),
        .win_valid(win_valid[0]),
        .win_layer(win_layer[2:0]),
        .win_hits(win_hits[85:0]),
        .win_end(win_end[0]),
        .win_threshold(win_threshold[2:0]),
        .halo_lo_out(halo_lo_out[0 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .halo_hi_out(halo_hi_out[0 * TILE_ROWS +: TILE_ROWS]),
        .halo_lo_in(halo_hi_out[3 * TILE_ROWS +: TILE_ROWS]),
        .halo_hi_in(halo_lo_out[1 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .cand_data(cand_data[239:0])
    );

    htf_tile u_tile1 (
        .trg_clk(tile_clk[1]),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[15:8]),
        .scan_out(scan_out[15:8]),
        .win_valid(win_valid[1]),
        .win_layer(win_layer[5:3]),
        .win_hits(win_hits[171:86]),
        .win_end(win_end[1]),
        .win_threshold(win_threshold[5:3]),
        .halo_lo_out(halo_lo_out[1 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .halo_hi_out(halo_hi_out[1 * TILE_ROWS +: TILE_ROWS]),
        .halo_lo_in(halo_hi_out[0 * TILE_ROWS +: TILE_ROWS]),
        .halo_hi_in(halo_lo_out[2 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .cand_data(cand_data[479:240])
    );

    htf_tile u_tile2 (
        .trg_clk(tile_clk[2]),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[23:16]),
        .scan_out(scan_out[23:16]),
        .win_valid(win_valid[2]),
        .win_layer(win_layer[8:6]),
        .win_hits(win_hits[257:172]),
        .win_end(win_end[2]),
        .win_threshold(win_threshold[8:6]),
        .halo_lo_out(halo_lo_out[2 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .halo_hi_out(halo_hi_out[2 * TILE_ROWS +: TILE_ROWS]),
        .halo_lo_in(halo_hi_out[1 * TILE_ROWS +: TILE_ROWS]),
        .halo_hi_in(halo_lo_out[3 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .cand_data(cand_data[719:480])
    );

    htf_tile u_tile3 (
        .trg_clk(tile_clk[3]),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[31:24]),
        .scan_out(scan_out[31:24]),
        .win_valid(win_valid[3]),
        .win_layer(win_layer[11:9]),
        .win_hits(win_hits[343:258]),
        .win_end(win_end[3]),
        .win_threshold(win_threshold[11:9]),
        .halo_lo_out(halo_lo_out[3 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .halo_hi_out(halo_hi_out[3 * TILE_ROWS +: TILE_ROWS]),
        .halo_lo_in(halo_hi_out[2 * TILE_ROWS +: TILE_ROWS]),
        .halo_hi_in(halo_lo_out[0 * 3 * TILE_ROWS +: 3 * TILE_ROWS]),
        .cand_data(cand_data[959:720])
    );

    // Top-level chains stay tied low until scan insertion
    assign scan_out[36:32] = 5'd0;

    // Sorter and track bus
    wire        trk_write_valid;
    wire [9:0]  trk_write_entry;
    wire [63:0] trk_write_data;
    wire        frame_written;

    htf_sorter u_sorter (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .cand_data(cand_data),
        .frame_done(frame_done),
        .frame_meta(frame_meta),
        .frame_tiles(frame_data),
        .trk_valid(trk_valid),
        .trk_first(trk_first),
        .trk_data(trk_data),
        .ring_write_valid(trk_write_valid),
        .ring_write_entry(trk_write_entry),
        .ring_write_data(trk_write_data),
        .frame_written(frame_written)
    );

    // Rings
    wire         seg_read_valid;
    wire [9:0]   seg_read_entry;
    wire         seg_read_accept;
    wire         seg_data_valid;
    wire [127:0] seg_data;
    wire         frame_started;
    wire         trk_read_valid;
    wire [9:0]   trk_read_entry;
    wire         trk_read_accept;
    wire         trk_data_valid;
    wire [63:0]  trk_read_data;

    htf_seg_ring u_seg_ring (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .write_valid(seg_write_valid),
        .write_first(seg_write_first),
        .write_entry(seg_write_entry),
        .write_data(seg_write_data),
        .read_valid(seg_read_valid),
        .read_entry(seg_read_entry),
        .read_accept(seg_read_accept),
        .read_data_valid(seg_data_valid),
        .read_data(seg_data),
        .frame_started(frame_started)
    );

    htf_trk_ring u_trk_ring (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .scan_en(scan_en),
        .write_valid(trk_write_valid),
        .write_entry(trk_write_entry),
        .write_data(trk_write_data),
        .read_valid(trk_read_valid),
        .read_entry(trk_read_entry),
        .read_accept(trk_read_accept),
        .read_data_valid(trk_data_valid),
        .read_data(trk_read_data)
    );

    // Readout
    wire [15:0] accepts_count;
    wire [15:0] dropped_count;
    wire [15:0] lost_count;

    htf_readout u_readout (
        .trg_clk(trg_clk),
        .rst_n(trg_rst_sync_n),
        .status_rst_n(status_rst_n),
        .scan_en(scan_en),
        .ready(trg_ready),
        .ro_offset(trg_config[10:3]),
        .ro_length(trg_config[14:11]),
        .l1a_valid(l1a_valid),
        .ro_ready(ro_ready),
        .ro_valid(ro_valid),
        .ro_last(ro_last),
        .ro_data(ro_data),
        .frame_end(frame_end),
        .frame_written(frame_written),
        .frame_started(frame_started),
        .seg_read_valid(seg_read_valid),
        .seg_read_entry(seg_read_entry),
        .seg_read_accept(seg_read_accept),
        .seg_data_valid(seg_data_valid),
        .seg_data(seg_data),
        .trk_read_valid(trk_read_valid),
        .trk_read_entry(trk_read_entry),
        .trk_read_accept(trk_read_accept),
        .trk_data_valid(trk_data_valid),
        .trk_data(trk_read_data),
        .accepts_count(accepts_count),
        .dropped_count(dropped_count),
        .lost_count(lost_count)
    );

    assign trg_status = {lost_count, dropped_count, accepts_count, errors_count, frames_count};

endmodule
