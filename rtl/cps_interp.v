// ============================================================================
// cps_interp.v : coarse-pixel shading interpolator top level
// ============================================================================

module cps_interp #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    // tile link
    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire [287:0] tile_data,

    // setup stream
    input  wire         setup_valid,
    output wire         setup_ready,
    input  wire [127:0] setup_data,

    // quad link
    output wire         quad_valid,
    input  wire         quad_ready,
    output wire [383:0] quad_data,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         bist_en,
    output wire         bist_done,
    output wire [2:0]   bist_fail
);

    localparam SIDE_WIDTH = 106;

    // Lane 1 carries only the coverage and helper bits, which are all the
    // derivative unit reads from it. Lane 0 leaves out quad_x and quad_y bit
    // 0, which are always 0, and with two lanes pixel bit 0 as well.
    localparam PAIR_SIDE_WIDTH  = 65;
    localparam FIRST_SIDE_WIDTH = (LANES == 2) ? 103 : 104;

    // reset distribution, one flop per unit
    localparam RESET_DECODER       = 0;
    localparam RESET_TILE_QUEUE    = 1;
    localparam RESET_RATE_COMBINER = 2;
    localparam RESET_TILE_SETUP    = 3;
    localparam RESET_MERGE         = 4;
    localparam RESET_DERIVATIVE    = 5;
    localparam RESET_OUTPUT        = 6;
    localparam RESET_MBIST_WEST    = 7;
    localparam RESET_MBIST_NORTH   = 8;
    localparam RESET_MBIST_EAST    = 9;
    localparam RESET_LANE          = 10;
    localparam RESET_OUTPUTS       = RESET_LANE + LANES;

    // The chains are stitched into the netlist after placement.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire [RESET_OUTPUTS-1:0] unit_reset;
    wire                     reset_pending;

    // decoder and tile queue
    wire [255:0] slot_live;
    wire [255:0] slot_half;
    wire         admit_valid;
    wire [7:0]   admit_slot;
    wire         admit_last;
    wire         coef_write_busy;
    wire         tile_credit_return;

    // coefficient memory
    wire         coef_ce;
    wire         coef_we;
    wire [7:0]   coef_addr;
    wire [319:0] coef_wdata;
    wire [319:0] coef_rdata;

    // rate map
    wire         rm_write_en;
    wire         rm_write_half;
    wire [8:0]   rm_write_addr;
    wire [31:0]  rm_write_data;
    wire         rm_read_en;
    wire         rm_read_half;
    wire [8:0]   rm_read_addr;
    wire [3:0]   rm_ce;
    wire [3:0]   rm_we;
    wire [31:0]  rm_addr;
    wire [31:0]  rm_wdata;
    wire [127:0] rm_rdata;

    // tile-queue memory
    wire         tq_read_en;
    wire [5:0]   tq_read_addr;
    wire         tq_write_en;
    wire [5:0]   tq_write_addr;
    wire [319:0] tq_wdata;
    wire [319:0] tq_rdata;

    // tile path
    wire         queue_valid;
    wire [287:0] queue_tile;
    wire [2:0]   queue_code_sel;
    wire         rated_valid;
    wire [287:0] rated_tile;
    wire [3:0]   rated_rate;
    wire         planes_valid;
    wire [287:0] planes;

    // quad path
    wire                        quad_credit_ok;
    wire                        quad_issued;
    wire [LANES-1:0]            lane_in_valid;
    wire [287:0]                lane_in_planes;
    wire [7*LANES-1:0]          lane_in_ox;
    wire [7*LANES-1:0]          lane_in_oy;
    wire [SIDE_WIDTH*LANES-1:0] lane_in_side;
    wire                        grad_valid;
    wire [191:0]                grad_data;
    wire [LANES-1:0]            lane_out_valid;
    wire [32*LANES-1:0]         lane_out_w;
    wire [32*LANES-1:0]         lane_out_i;
    wire [32*LANES-1:0]         lane_out_j;
    wire [SIDE_WIDTH*LANES-1:0] lane_out_side;
    wire                        body_valid;
    wire [319:0]                body_data;
    wire                        derivative_valid;
    wire [63:0]                 derivative_data;

    // staging memory
    wire         st_read_en;
    wire [6:0]   st_read_addr;
    wire         st_body_write_en;
    wire [6:0]   st_body_write_addr;
    wire         st_derivative_write_en;
    wire [6:0]   st_derivative_write_addr;
    wire [383:0] st_wdata;
    wire [383:0] st_rdata;

    // BIST requests and read data per group
    wire         west_ce;
    wire         west_we;
    wire [7:0]   west_addr;
    wire [63:0]  west_wdata;
    wire [575:0] west_rdata;
    wire         north_ce;
    wire         north_we;
    wire [7:0]   north_addr;
    wire [63:0]  north_wdata;
    wire         east_ce;
    wire         east_we;
    wire [6:0]   east_addr;
    wire [63:0]  east_wdata;
    wire [2:0]   group_done;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    cps_reset_sync #(
        .OUTPUTS (RESET_OUTPUTS)
    ) u_reset_sync (
        .clk   (clk),
        .rst_n         (rst_n),
        .reset         (unit_reset),
        .reset_pending (reset_pending)
    );

    // ------------------------------------------------------------------------
    // Tile path
    // ------------------------------------------------------------------------

    cps_packet_decoder u_packet_decoder (
        .clk             (clk),
        .reset           (unit_reset[RESET_DECODER]),
        .reset_pending   (reset_pending),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .bist_en         (bist_en),
        .setup_valid     (setup_valid),
        .setup_ready     (setup_ready),
        .setup_data      (setup_data),
        .slot_live       (slot_live),
        .slot_half       (slot_half),
        .admit_valid     (admit_valid),
        .admit_slot      (admit_slot),
        .admit_last      (admit_last),
        .coef_write_busy (coef_write_busy),
        .coef_ce         (coef_ce),
        .coef_we         (coef_we),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .rm_write_en     (rm_write_en),
        .rm_write_half   (rm_write_half),
        .rm_write_addr   (rm_write_addr),
        .rm_write_data   (rm_write_data)
    );

    cps_tile_queue u_tile_queue (
        .clk                (clk),
        .reset              (unit_reset[RESET_TILE_QUEUE]),
        .reset_pending      (reset_pending),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .bist_en            (bist_en),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_data          (tile_data),
        .tq_read_en         (tq_read_en),
        .tq_read_addr       (tq_read_addr),
        .tq_write_en        (tq_write_en),
        .tq_write_addr      (tq_write_addr),
        .tq_wdata           (tq_wdata),
        .tq_rdata           (tq_rdata),
        .slot_live          (slot_live),
        .slot_half          (slot_half),
        .coef_write_busy    (coef_write_busy),
        .admit_valid        (admit_valid),
        .admit_slot         (admit_slot),
        .admit_last         (admit_last),
        .rm_read_en         (rm_read_en),
        .rm_read_half       (rm_read_half),
        .rm_read_addr       (rm_read_addr),
        .out_valid          (queue_valid),
        .out_tile           (queue_tile),
        .out_code_sel       (queue_code_sel),
        .tile_credit_return (tile_credit_return)
    );

    cps_rate_combiner u_rate_combiner (
        .clk           (clk),
        .reset         (unit_reset[RESET_RATE_COMBINER]),
        .rm_write_en   (rm_write_en),
        .rm_write_half (rm_write_half),
        .rm_write_addr (rm_write_addr),
        .rm_write_data (rm_write_data),
        .rm_read_en    (rm_read_en),
        .rm_read_half  (rm_read_half),
        .rm_read_addr  (rm_read_addr),
        .in_valid      (queue_valid),
        .in_tile       (queue_tile),
        .in_code_sel   (queue_code_sel),
        .rm_ce         (rm_ce),
        .rm_we         (rm_we),
        .rm_addr       (rm_addr),
        .rm_wdata      (rm_wdata),
        .rm_rdata      (rm_rdata),
        .coef_state    (coef_rdata[319:288]),
        .out_valid     (rated_valid),
        .out_tile      (rated_tile),
        .out_rate      (rated_rate)
    );

    cps_tile_setup u_tile_setup (
        .clk         (clk),
        .reset       (unit_reset[RESET_TILE_SETUP]),
        .in_valid    (queue_valid),
        .in_tile_x   (queue_tile[264:256]),
        .in_tile_y   (queue_tile[273:265]),
        .coef_planes (coef_rdata[287:0]),
        .out_valid   (planes_valid),
        .out_planes  (planes)
    );

    // ------------------------------------------------------------------------
    // Quad path
    // ------------------------------------------------------------------------

    cps_coverage_merge #(
        .LANES (LANES)
    ) u_coverage_merge (
        .clk                (clk),
        .reset              (unit_reset[RESET_MERGE]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .bist_en            (bist_en),
        .tile_valid         (rated_valid),
        .tile_data          (rated_tile),
        .tile_rate          (rated_rate),
        .planes_valid       (planes_valid),
        .planes             (planes),
        .tile_credit_return (tile_credit_return),
        .quad_credit_ok     (quad_credit_ok),
        .quad_issued        (quad_issued),
        .lane_valid         (lane_in_valid),
        .lane_planes        (lane_in_planes),
        .lane_ox            (lane_in_ox),
        .lane_oy            (lane_in_oy),
        .lane_side          (lane_in_side),
        .grad_valid         (grad_valid),
        .grad_data          (grad_data)
    );

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : u_lane
            localparam LANE_SIDE_WIDTH = (k == 0) ? FIRST_SIDE_WIDTH : PAIR_SIDE_WIDTH;

            wire [SIDE_WIDTH-1:0]      record_in = lane_in_side[SIDE_WIDTH*k +: SIDE_WIDTH];
            wire [SIDE_WIDTH-1:0]      record_out;
            wire [LANE_SIDE_WIDTH-1:0] side_in;
            wire [LANE_SIDE_WIDTH-1:0] side_out;

            if (k > 0) begin : pair
                assign side_in    = record_in[64:0];
                assign record_out = {41'd0, side_out};
            end else if (LANES == 2) begin : first_of_two
                assign side_in    = {record_in[105:80], record_in[78:68], record_in[66], record_in[64:0]};
                assign record_out = {side_out[102:77], 1'b0, side_out[76:66], 1'b0, side_out[65], 1'b0, side_out[64:0]};
            end else begin : single
                assign side_in    = {record_in[105:80], record_in[78:68], record_in[66:0]};
                assign record_out = {side_out[103:78], 1'b0, side_out[77:67], 1'b0, side_out[66:0]};
            end

            cps_eval_lane #(
                .SIDE_WIDTH (LANE_SIDE_WIDTH)
            ) u_eval (
                .clk       (clk),
                .reset     (unit_reset[RESET_LANE + k]),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .bist_en   (bist_en),
                .in_valid  (lane_in_valid[k]),
                .in_planes (lane_in_planes),
                .in_ox     (lane_in_ox[7*k +: 7]),
                .in_oy     (lane_in_oy[7*k +: 7]),
                .in_side   (side_in),
                .out_valid (lane_out_valid[k]),
                .out_w     (lane_out_w[32*k +: 32]),
                .out_i     (lane_out_i[32*k +: 32]),
                .out_j     (lane_out_j[32*k +: 32]),
                .out_side  (side_out)
            );

            assign lane_out_side[SIDE_WIDTH*k +: SIDE_WIDTH] = record_out;
        end
    endgenerate

    cps_derivative #(
        .LANES (LANES)
    ) u_derivative (
        .clk              (clk),
        .reset            (unit_reset[RESET_DERIVATIVE]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .bist_en          (bist_en),
        .lane_valid       (lane_out_valid),
        .lane_w           (lane_out_w),
        .lane_i           (lane_out_i),
        .lane_j           (lane_out_j),
        .lane_side        (lane_out_side),
        .grad_valid       (grad_valid),
        .grad_data        (grad_data),
        .body_valid       (body_valid),
        .body_data        (body_data),
        .derivative_valid (derivative_valid),
        .derivative_data  (derivative_data)
    );

    cps_output_stage u_output_stage (
        .clk                      (clk),
        .reset                    (unit_reset[RESET_OUTPUT]),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .bist_en                  (bist_en),
        .body_valid               (body_valid),
        .body_data                (body_data),
        .derivative_valid         (derivative_valid),
        .derivative_data          (derivative_data),
        .quad_credit_ok           (quad_credit_ok),
        .quad_issued              (quad_issued),
        .st_read_en               (st_read_en),
        .st_read_addr             (st_read_addr),
        .st_body_write_en         (st_body_write_en),
        .st_body_write_addr       (st_body_write_addr),
        .st_derivative_write_en   (st_derivative_write_en),
        .st_derivative_write_addr (st_derivative_write_addr),
        .st_wdata                 (st_wdata),
        .st_rdata                 (st_rdata),
        .quad_valid               (quad_valid),
        .quad_ready               (quad_ready),
        .quad_data                (quad_data)
    );

    // ------------------------------------------------------------------------
    // Rate-map memories, west BIST group 0-3
    // ------------------------------------------------------------------------

    cps_sram_ratemap u_ratemap0 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (rm_ce[0]),
        .we         (rm_we[0]),
        .addr       (rm_addr[7:0]),
        .wdata      (rm_wdata),
        .rdata      (rm_rdata[31:0]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_ratemap u_ratemap1 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (rm_ce[1]),
        .we         (rm_we[1]),
        .addr       (rm_addr[15:8]),
        .wdata      (rm_wdata),
        .rdata      (rm_rdata[63:32]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_ratemap u_ratemap2 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (rm_ce[2]),
        .we         (rm_we[2]),
        .addr       (rm_addr[23:16]),
        .wdata      (rm_wdata),
        .rdata      (rm_rdata[95:64]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_ratemap u_ratemap3 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (rm_ce[3]),
        .we         (rm_we[3]),
        .addr       (rm_addr[31:24]),
        .wdata      (rm_wdata),
        .rdata      (rm_rdata[127:96]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    // ------------------------------------------------------------------------
    // Tile-queue memories, west BIST group 4-8
    // ------------------------------------------------------------------------

    cps_sram_tileq u_tileq0 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (tq_read_en),
        .read_addr  (tq_read_addr),
        .write_en   (tq_write_en),
        .write_addr (tq_write_addr),
        .wdata      (tq_wdata[63:0]),
        .rdata      (tq_rdata[63:0]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_tileq u_tileq1 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (tq_read_en),
        .read_addr  (tq_read_addr),
        .write_en   (tq_write_en),
        .write_addr (tq_write_addr),
        .wdata      (tq_wdata[127:64]),
        .rdata      (tq_rdata[127:64]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_tileq u_tileq2 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (tq_read_en),
        .read_addr  (tq_read_addr),
        .write_en   (tq_write_en),
        .write_addr (tq_write_addr),
        .wdata      (tq_wdata[191:128]),
        .rdata      (tq_rdata[191:128]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_tileq u_tileq3 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (tq_read_en),
        .read_addr  (tq_read_addr),
        .write_en   (tq_write_en),
        .write_addr (tq_write_addr),
        .wdata      (tq_wdata[255:192]),
        .rdata      (tq_rdata[255:192]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    cps_sram_tileq u_tileq4 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (tq_read_en),
        .read_addr  (tq_read_addr),
        .write_en   (tq_write_en),
        .write_addr (tq_write_addr),
        .wdata      (tq_wdata[319:256]),
        .rdata      (tq_rdata[319:256]),
        .bist_ce    (west_ce),
        .bist_we    (west_we),
        .bist_addr  (west_addr),
        .bist_wdata (west_wdata)
    );

    // ------------------------------------------------------------------------
    // Coefficient memories, north BIST group
    // ------------------------------------------------------------------------

    cps_sram_coeff u_coeff0 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (coef_ce),
        .we         (coef_we),
        .addr       (coef_addr),
        .wdata      (coef_wdata[63:0]),
        .rdata      (coef_rdata[63:0]),
        .bist_ce    (north_ce),
        .bist_we    (north_we),
        .bist_addr  (north_addr),
        .bist_wdata (north_wdata)
    );

    cps_sram_coeff u_coeff1 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (coef_ce),
        .we         (coef_we),
        .addr       (coef_addr),
        .wdata      (coef_wdata[127:64]),
        .rdata      (coef_rdata[127:64]),
        .bist_ce    (north_ce),
        .bist_we    (north_we),
        .bist_addr  (north_addr),
        .bist_wdata (north_wdata)
    );

    cps_sram_coeff u_coeff2 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (coef_ce),
        .we         (coef_we),
        .addr       (coef_addr),
        .wdata      (coef_wdata[191:128]),
        .rdata      (coef_rdata[191:128]),
        .bist_ce    (north_ce),
        .bist_we    (north_we),
        .bist_addr  (north_addr),
        .bist_wdata (north_wdata)
    );

    cps_sram_coeff u_coeff3 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (coef_ce),
        .we         (coef_we),
        .addr       (coef_addr),
        .wdata      (coef_wdata[255:192]),
        .rdata      (coef_rdata[255:192]),
        .bist_ce    (north_ce),
        .bist_we    (north_we),
        .bist_addr  (north_addr),
        .bist_wdata (north_wdata)
    );

    cps_sram_coeff u_coeff4 (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (coef_ce),
        .we         (coef_we),
        .addr       (coef_addr),
        .wdata      (coef_wdata[319:256]),
        .rdata      (coef_rdata[319:256]),
        .bist_ce    (north_ce),
        .bist_we    (north_we),
        .bist_addr  (north_addr),
        .bist_wdata (north_wdata)
    );

    // ------------------------------------------------------------------------
    // Staging memories, east BIST group
    // ------------------------------------------------------------------------

    // Macro 4 takes the derivatives, which come after the rest of the beat.

    cps_sram_staging u_staging0 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (st_read_en),
        .read_addr  (st_read_addr),
        .write_en   (st_body_write_en),
        .write_addr (st_body_write_addr),
        .wdata      (st_wdata[63:0]),
        .rdata      (st_rdata[63:0]),
        .bist_ce    (east_ce),
        .bist_we    (east_we),
        .bist_addr  ({1'b0, east_addr}),
        .bist_wdata (east_wdata)
    );

    cps_sram_staging u_staging1 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (st_read_en),
        .read_addr  (st_read_addr),
        .write_en   (st_body_write_en),
        .write_addr (st_body_write_addr),
        .wdata      (st_wdata[127:64]),
        .rdata      (st_rdata[127:64]),
        .bist_ce    (east_ce),
        .bist_we    (east_we),
        .bist_addr  ({1'b0, east_addr}),
        .bist_wdata (east_wdata)
    );

    cps_sram_staging u_staging2 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (st_read_en),
        .read_addr  (st_read_addr),
        .write_en   (st_body_write_en),
        .write_addr (st_body_write_addr),
        .wdata      (st_wdata[191:128]),
        .rdata      (st_rdata[191:128]),
        .bist_ce    (east_ce),
        .bist_we    (east_we),
        .bist_addr  ({1'b0, east_addr}),
        .bist_wdata (east_wdata)
    );

    cps_sram_staging u_staging3 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (st_read_en),
        .read_addr  (st_read_addr),
        .write_en   (st_body_write_en),
        .write_addr (st_body_write_addr),
        .wdata      (st_wdata[255:192]),
        .rdata      (st_rdata[255:192]),
        .bist_ce    (east_ce),
        .bist_we    (east_we),
        .bist_addr  ({1'b0, east_addr}),
        .bist_wdata (east_wdata)
    );

    cps_sram_staging u_staging4 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (st_read_en),
        .read_addr  (st_read_addr),
        .write_en   (st_derivative_write_en),
        .write_addr (st_derivative_write_addr),
        .wdata      (st_wdata[319:256]),
        .rdata      (st_rdata[319:256]),
        .bist_ce    (east_ce),
        .bist_we    (east_we),
        .bist_addr  ({1'b0, east_addr}),
        .bist_wdata (east_wdata)
    );

    cps_sram_staging u_staging5 (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (st_read_en),
        .read_addr  (st_read_addr),
        .write_en   (st_body_write_en),
        .write_addr (st_body_write_addr),
        .wdata      (st_wdata[383:320]),
        .rdata      (st_rdata[383:320]),
        .bist_ce    (east_ce),
        .bist_we    (east_we),
        .bist_addr  ({1'b0, east_addr}),
        .bist_wdata (east_wdata)
    );

    // ------------------------------------------------------------------------
    // BIST controllers
    // ------------------------------------------------------------------------

    // west read data, one 64-bit field per memory
    assign west_rdata = {tq_rdata,
                         32'd0, rm_rdata[127:96],
                         32'd0, rm_rdata[95:64],
                         32'd0, rm_rdata[63:32],
                         32'd0, rm_rdata[31:0]};

    cps_mbist #(
        .ADDR_WIDTH (8),
        .MEMORIES   (9),
        .DEPTHS     ({{5{16'd64}}, {4{16'd256}}}),
        .WIDTHS     ({{5{8'd64}}, {4{8'd32}}})
    ) u_mbist_west (
        .clk       (clk),
        .reset     (unit_reset[RESET_MBIST_WEST]),
        .bist_en   (bist_en),
        .mem_ce    (west_ce),
        .mem_we    (west_we),
        .mem_addr  (west_addr),
        .mem_wdata (west_wdata),
        .mem_rdata (west_rdata),
        .done      (group_done[0]),
        .fail      (bist_fail[0])
    );

    cps_mbist #(
        .ADDR_WIDTH (8),
        .MEMORIES   (5),
        .DEPTHS     ({5{16'd256}}),
        .WIDTHS     ({5{8'd64}})
    ) u_mbist_north (
        .clk       (clk),
        .reset     (unit_reset[RESET_MBIST_NORTH]),
        .bist_en   (bist_en),
        .mem_ce    (north_ce),
        .mem_we    (north_we),
        .mem_addr  (north_addr),
        .mem_wdata (north_wdata),
        .mem_rdata (coef_rdata),
        .done      (group_done[1]),
        .fail      (bist_fail[1])
    );

    cps_mbist #(
        .ADDR_WIDTH (7),
        .MEMORIES   (6),
        .DEPTHS     ({6{16'd128}}),
        .WIDTHS     ({6{8'd64}})
    ) u_mbist_east (
        .clk       (clk),
        .reset     (unit_reset[RESET_MBIST_EAST]),
        .bist_en   (bist_en),
        .mem_ce    (east_ce),
        .mem_we    (east_we),
        .mem_addr  (east_addr),
        .mem_wdata (east_wdata),
        .mem_rdata (st_rdata),
        .done      (group_done[2]),
        .fail      (bist_fail[2])
    );

    assign bist_done = &group_done;

    // ------------------------------------------------------------------------
    // Tile to lane latency
    // ------------------------------------------------------------------------

    // A tile that finds the block quiet for 16 cycles, with its slot live and
    // something to send, reaches lane 0 within nine cycles. Only a coefficient
    // write in that window may hold it back. The window is spelled out with
    // $past because not every simulator takes ranged delays in a sequence.
    wire block_quiet = !(tile_valid && tile_ready) && !admit_valid && !quad_issued && lane_in_valid == {LANES{1'b0}};
    wire idle_accept = tile_valid && tile_ready && quad_credit_ok && slot_live[tile_data[281:274]] && ((|tile_data[255:0]) || tile_data[282]);

    tile_reaches_lane: assert property (@(posedge clk) disable iff (unit_reset[RESET_TILE_QUEUE] !== 1'b0 || bist_en)
        ($past(idle_accept, 9)
             && $past(block_quiet, 10) && $past(block_quiet, 11) && $past(block_quiet, 12) && $past(block_quiet, 13)
             && $past(block_quiet, 14) && $past(block_quiet, 15) && $past(block_quiet, 16) && $past(block_quiet, 17)
             && $past(block_quiet, 18) && $past(block_quiet, 19) && $past(block_quiet, 20) && $past(block_quiet, 21)
             && $past(block_quiet, 22) && $past(block_quiet, 23) && $past(block_quiet, 24) && $past(block_quiet, 25))
        |->
         (lane_in_valid[0] || $past(lane_in_valid[0], 1) || $past(lane_in_valid[0], 2)
             || $past(lane_in_valid[0], 3) || $past(lane_in_valid[0], 4) || $past(lane_in_valid[0], 5)
             || $past(lane_in_valid[0], 6) || $past(lane_in_valid[0], 7) || $past(lane_in_valid[0], 8)
             || coef_write_busy || $past(coef_write_busy, 1) || $past(coef_write_busy, 2)
             || $past(coef_write_busy, 3) || $past(coef_write_busy, 4) || $past(coef_write_busy, 5)
             || $past(coef_write_busy, 6) || $past(coef_write_busy, 7) || $past(coef_write_busy, 8)))
        else $error("tile taken while idle did not reach lane 0 within nine cycles");

endmodule
