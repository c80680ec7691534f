// ============================================================================
// cps_coverage_merge.v : coverage fold, quad list and quad issue
// ============================================================================

module cps_coverage_merge #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 test_mode,
    input  wire                 bist_en,

    input  wire                 tile_valid,
    input  wire [287:0]         tile_data,
    input  wire [3:0]           tile_rate,
    input  wire                 planes_valid,
    input  wire [287:0]         planes,
    output wire                 tile_credit_return,

    input  wire                 quad_credit_ok,
    output wire                 quad_issued,
    output wire [LANES-1:0]     lane_valid,
    output wire [287:0]         lane_planes,
    output wire [7*LANES-1:0]   lane_ox,
    output wire [7*LANES-1:0]   lane_oy,
    output wire [106*LANES-1:0] lane_side,
    output wire                 grad_valid,
    output wire [191:0]         grad_data
);

    localparam [1:0] STEP       = LANES;
    localparam [1:0] LAST_PIXEL = (LANES == 2) ? 2'd2 : 2'd3;

    genvar l;
    genvar i;
    genvar j;

    wire test_enable = scan_en | test_mode;

    // ========================================================================
    // Quad occupancy of the arriving tile
    // ========================================================================

    // Occupancy is kept on a 4x4 grid of 2x2-pixel blocks. A quad sets the
    // bit of the block at its upper left corner, so raster order of the grid
    // is raster order of the quads at every rate.
    wire        arrive_wide4 = tile_rate[3];
    wire        arrive_wide2 = ~tile_rate[3] & tile_rate[2];
    wire        arrive_tall4 = tile_rate[1];
    wire        arrive_tall2 = ~tile_rate[1] & tile_rate[0];

    wire [15:0] block_any;
    wire [15:0] block_across;
    wire [15:0] arrive_occupancy;

    generate
        for (j = 0; j < 4; j = j + 1) begin : block_row
            for (i = 0; i < 4; i = i + 1) begin : block_column
                assign block_any[4*j+i] = |{tile_data[64*j + 8*i +: 8],
                                            tile_data[64*j + 32 + 8*i +: 8]};

                // merge across the coarse width
                if (i == 0) begin : across_first
                    assign block_across[4*j+i] = arrive_wide4 ? |block_any[4*j +: 4] :
                                                 arrive_wide2 ? |block_any[4*j +: 2] :
                                                 block_any[4*j];
                end else if (i == 2) begin : across_half
                    assign block_across[4*j+i] = arrive_wide4 ? 1'b0 :
                                                 arrive_wide2 ? |block_any[4*j+2 +: 2] :
                                                 block_any[4*j+2];
                end else begin : across_odd
                    assign block_across[4*j+i] = ~arrive_wide4 & ~arrive_wide2 & block_any[4*j+i];
                end

                // then down the coarse height
                if (j == 0) begin : down_first
                    assign arrive_occupancy[i] = arrive_tall4 ? |{block_across[12+i], block_across[8+i],
                                                                  block_across[4+i], block_across[i]} :
                                                 arrive_tall2 ? block_across[i] | block_across[4+i] :
                                                 block_across[i];
                end else if (j == 2) begin : down_half
                    assign arrive_occupancy[8+i] = arrive_tall4 ? 1'b0 :
                                                   arrive_tall2 ? block_across[8+i] | block_across[12+i] :
                                                   block_across[8+i];
                end else begin : down_odd
                    assign arrive_occupancy[4*j+i] = ~arrive_tall4 & ~arrive_tall2 & block_across[4*j+i];
                end
            end
        end
    endgenerate

    // ========================================================================
    // Tile buffers
    // ========================================================================

    // An empty tile that is not its primitive's last is dropped on arrival. It
    // takes no buffer, and its credit goes back in the next cycle without a
    // buffer release. Any covered sample makes some quad non-empty at every
    // rate, so the test needs no occupancy.
    wire         arrive_keep = tile_valid & ((|tile_data[255:0]) | tile_data[282]);
    wire         arrive_drop = tile_valid & ~arrive_keep;

    // Sequence numbers count kept tiles modulo 16. Entry n[1:0] holds tile n.
    reg  [3:0]   tile_write_seq;
    reg  [3:0]   planes_seq;
    reg  [3:0]   head_seq;
    reg  [3:0]   free_seq;

    wire [255:0] buffer_coverage  [0:3];
    wire [8:0]   buffer_tile_x    [0:3];
    wire [8:0]   buffer_tile_y    [0:3];
    wire [7:0]   buffer_slot      [0:3];
    wire         buffer_last      [0:3];
    wire [3:0]   buffer_rate      [0:3];
    wire [15:0]  buffer_occupancy [0:3];
    wire [287:0] buffer_planes    [0:3];

    // Every arriving tile is written, so the write enable does not wait for
    // the occupancy. A dropped tile still holds its credit, so the entry is free,
    // and the pointer does not move past it.
    generate
        for (i = 0; i < 4; i = i + 1) begin : tile_entry
            wire        entry_clk;
            reg [255:0] coverage;
            reg [8:0]   tile_x;
            reg [8:0]   tile_y;
            reg [7:0]   slot;
            reg         last;
            reg [3:0]   rate;
            reg [15:0]  occupancy;

            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      ((tile_valid & (tile_write_seq[1:0] == i)) | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                coverage  <= tile_data[255:0];
                tile_x    <= tile_data[264:256];
                tile_y    <= tile_data[273:265];
                slot      <= tile_data[281:274];
                last      <= tile_data[282];
                rate      <= tile_rate;
                occupancy <= arrive_occupancy;
            end

            assign buffer_coverage[i]  = coverage;
            assign buffer_tile_x[i]    = tile_x;
            assign buffer_tile_y[i]    = tile_y;
            assign buffer_slot[i]      = slot;
            assign buffer_last[i]      = last;
            assign buffer_rate[i]      = rate;
            assign buffer_occupancy[i] = occupancy;
        end
    endgenerate

    // Tiles waiting for their planes, oldest at bit 0, 1 where the tile was
    // kept. Planes follow tile order, so this tells whose planes come next.
    reg  [7:0]   await_keep;
    reg  [3:0]   await_count;

    wire         planes_keep   = await_keep[0];
    wire         planes_kept   = planes_valid & planes_keep;
    wire [7:0]   await_shifted = planes_valid ? {1'b0, await_keep[7:1]} : await_keep;
    wire [3:0]   await_end     = await_count - {3'd0, planes_valid};

    generate
        for (i = 0; i < 8; i = i + 1) begin : await
            always @(posedge clk) begin
                if (tile_valid & (await_end[2:0] == i))
                    await_keep[i] <= arrive_keep;
                else
                    await_keep[i] <= await_shifted[i];
            end
        end
    endgenerate

    // A released tile's planes may still arrive after a later tile has taken
    // the entry. They only touch the planes field, and that tile's own planes
    // overwrite them before it can use them.
    generate
        for (i = 0; i < 4; i = i + 1) begin : planes_entry
            wire        entry_clk;
            reg [287:0] stored;

            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      ((planes_kept & (planes_seq[1:0] == i)) | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                stored <= planes;

            assign buffer_planes[i] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            tile_write_seq <= 4'd0;
            planes_seq     <= 4'd0;
            await_count    <= 4'd0;
        end else begin
            tile_write_seq <= tile_write_seq + {3'd0, arrive_keep};
            planes_seq     <= planes_seq + {3'd0, planes_kept};
            await_count    <= await_end + {3'd0, tile_valid};
        end
    end

    // ========================================================================
    // Quad list
    // ========================================================================

    // The head tile's remaining quads, last bit and rate sit in registers, so
    // the pick loop does not pass through the buffer multiplexer. They load
    // from the buffer when the head moves on, or from the input when the head
    // tile is arriving.
    reg  [15:0] head_left;
    reg         head_last;
    reg  [3:0]  head_rate;

    wire        pick_accept;
    reg         group_valid;
    reg         issue_valid;
    reg  [1:0]  issue_pixel;
    wire        issue_first;

    wire        head_present = head_seq != tile_write_seq;
    wire [15:0] head_below;

    assign head_below[0] = 1'b0;

    generate
        for (i = 1; i < 16; i = i + 1) begin : below
            assign head_below[i] = |head_left[i-1:0];
        end
    endgenerate

    wire [15:0] head_lowest = head_left & ~head_below;
    wire        head_any    = |head_left;
    wire        head_more   = |(head_left & head_below);
    wire [3:0]  head_grid   = {|(head_lowest & 16'hFF00), |(head_lowest & 16'hF0F0),
                               |(head_lowest & 16'hCCCC), |(head_lowest & 16'hAAAA)};

    // A kept tile without quads is a last tile and gives an end-only quad.
    wire        pick_load    = head_present & pick_accept;
    wire        head_advance = pick_load & ~head_more;

    wire [3:0]  head_next      = head_seq + 4'd1;
    wire        next_stored    = head_next != tile_write_seq;
    // A dropped tile may load these too, but it leaves the head absent, so the
    // next arrival loads them again.
    wire        arrive_at_next = tile_valid & (tile_write_seq == head_next);
    wire        arrive_at_head = tile_valid & (tile_write_seq == head_seq);

    always @(posedge clk) begin
        if (reset)
            head_seq <= 4'd0;
        else if (head_advance)
            head_seq <= head_next;
    end

    always @(posedge clk) begin
        if (head_advance & next_stored) begin
            head_left <= buffer_occupancy[head_next[1:0]];
            head_last <= buffer_last[head_next[1:0]];
            head_rate <= buffer_rate[head_next[1:0]];
        end else if (head_advance ? arrive_at_next : arrive_at_head) begin
            head_left <= arrive_occupancy;
            head_last <= tile_data[282];
            head_rate <= tile_rate;
        end else if (pick_load) begin
            head_left <= head_left & ~head_lowest;
        end
    end

    // ========================================================================
    // Pick register
    // ========================================================================

    // The pick register holds one quad while its groups are cut out, one group
    // a cycle. A group is the LANES pixels that go to the lanes together, and
    // they always share a row of the quad. The fine-pixel origins of the next
    // group are worked out a cycle ahead.
    reg                  pick_valid;
    reg  [3:0]           pick_seq;
    reg  [3:0]           pick_entry;
    reg  [3:0]           pick_grid;
    reg  [3:0]           pick_rate;
    reg  [1:0]           pick_pixel;
    reg                  pick_last_quad;
    reg                  pick_last_prim;
    reg                  pick_no_pixels;
    reg  [2:0]           pick_row;
    reg  [3*LANES-1:0]   pick_column;

    wire                 group_accept;
    wire                 pick_extract = pick_valid & group_accept;

    // While the last group waits, the issue register can only hold a group of
    // the previous quad other than its first, and such a group always goes.
    // Leaving is decided from that alone, which keeps quad_credit_ok out of the
    // pick loop and off tile_credit_return.
    wire                 pick_leaving = pick_valid & (pick_pixel == LAST_PIXEL) &
                                        (~group_valid | ~issue_valid | ~issue_first);

    assign pick_accept = ~pick_valid | pick_leaving;

    always @(posedge clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
            pick_pixel <= 2'd0;
        end else begin
            pick_valid <= pick_load | (pick_valid & ~pick_leaving);
            if (pick_extract)
                pick_pixel <= pick_pixel + STEP;
        end
    end

    always @(posedge clk) begin
        if (pick_load) begin
            pick_seq       <= head_seq;
            pick_entry     <= 4'd1 << head_seq[1:0];
            pick_grid      <= head_grid;
            pick_rate      <= head_rate;
            pick_last_quad <= ~head_more;
            pick_last_prim <= ~head_more & head_last;
            pick_no_pixels <= ~head_any;
        end
    end

    // origins of the next group
    wire [3:0] origin_grid  = pick_load ? head_grid : pick_grid;
    wire [3:0] origin_rate  = pick_load ? head_rate : pick_rate;
    wire [1:0] origin_pixel = pick_load ? 2'd0 : pick_pixel + STEP;
    wire [2:0] origin_width = {origin_rate[3], ~origin_rate[3] & origin_rate[2],
                               ~origin_rate[3] & ~origin_rate[2]};
    wire [2:0] origin_height = {origin_rate[1], ~origin_rate[1] & origin_rate[0],
                                ~origin_rate[1] & ~origin_rate[0]};

    always @(posedge clk) begin
        if (pick_load | pick_extract)
            pick_row <= {origin_grid[3:2], 1'b0} | (origin_pixel[1] ? origin_height : 3'd0);
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : origin
            always @(posedge clk) begin
                if (pick_load | pick_extract)
                    pick_column[3*l +: 3] <= {origin_grid[1:0], 1'b0} |
                                             ((origin_pixel[0] | (l == 1)) ? origin_width : 3'd0);
            end
        end
    endgenerate

    // ========================================================================
    // Buffer release and tile credits
    // ========================================================================

    // Buffers are released in tile order, one a cycle. Every tile behind the
    // head is done with its buffer except the one whose quad sits in the pick
    // register, because later stages hold their own copy of coverage, header
    // and planes. Credits of dropped tiles wait for a cycle without a release.
    reg  [2:0] drops_owed;

    wire       free_held      = pick_valid & (pick_seq == free_seq) & ~pick_leaving;
    wire       buffer_release = (free_seq != head_seq) & ~free_held;
    wire       drop_return    = ~buffer_release & (drops_owed != 3'd0);

    assign tile_credit_return = buffer_release | drop_return;

    always @(posedge clk) begin
        if (reset) begin
            free_seq   <= 4'd0;
            drops_owed <= 3'd0;
        end else begin
            free_seq   <= free_seq + {3'd0, buffer_release};
            drops_owed <= drops_owed + {2'd0, arrive_drop} - {2'd0, drop_return};
        end
    end

    // ========================================================================
    // Coverage of one group
    // ========================================================================

    wire pick_wide4 = pick_rate[3];
    wire pick_wide2 = ~pick_rate[3] & pick_rate[2];
    wire pick_tall4 = pick_rate[1];
    wire pick_tall2 = ~pick_rate[1] & pick_rate[0];

    // rows of the coarse pixel height, in every entry, then the entry
    wire [31:0] entry_row [0:15];
    wire [31:0] group_row [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : entry
            wire [255:0] coverage = buffer_coverage[i];

            assign entry_row[4*i]   = coverage[32*pick_row +: 32];
            assign entry_row[4*i+1] = coverage[32*{pick_row[2:1], 1'b1} +: 32];
            assign entry_row[4*i+2] = coverage[32*{pick_row[2], 2'b10} +: 32];
            assign entry_row[4*i+3] = coverage[32*{pick_row[2], 2'b11} +: 32];
        end

        for (j = 0; j < 4; j = j + 1) begin : row
            wire [31:0] chosen = ({32{pick_entry[0]}} & entry_row[j])
                               | ({32{pick_entry[1]}} & entry_row[4+j])
                               | ({32{pick_entry[2]}} & entry_row[8+j])
                               | ({32{pick_entry[3]}} & entry_row[12+j]);

            if (j == 0) begin : full
                assign group_row[j] = chosen;
            end else if (j == 1) begin : tall
                assign group_row[j] = (pick_tall4 | pick_tall2) ? chosen : 32'd0;
            end else begin : tallest
                assign group_row[j] = pick_tall4 ? chosen : 32'd0;
            end
        end
    endgenerate

    // then the columns of the coarse pixel width, for each lane
    wire [64*LANES-1:0] group_coverage;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : crop
            wire [2:0] base = pick_column[3*l +: 3];

            for (j = 0; j < 4; j = j + 1) begin : row
                assign group_coverage[64*l + 16*j +: 4] = group_row[j][4*base +: 4];
                assign group_coverage[64*l + 16*j + 4 +: 4] =
                    (pick_wide4 | pick_wide2) ? group_row[j][4*{base[2:1], 1'b1} +: 4] : 4'd0;
                assign group_coverage[64*l + 16*j + 8 +: 4] =
                    pick_wide4 ? group_row[j][4*{base[2], 2'b10} +: 4] : 4'd0;
                assign group_coverage[64*l + 16*j + 12 +: 4] =
                    pick_wide4 ? group_row[j][4*{base[2], 2'b11} +: 4] : 4'd0;
            end
        end
    endgenerate

    // header of the quad
    wire [8:0] pick_tile_x = ({9{pick_entry[0]}} & buffer_tile_x[0]) | ({9{pick_entry[1]}} & buffer_tile_x[1])
                           | ({9{pick_entry[2]}} & buffer_tile_x[2]) | ({9{pick_entry[3]}} & buffer_tile_x[3]);
    wire [8:0] pick_tile_y = ({9{pick_entry[0]}} & buffer_tile_y[0]) | ({9{pick_entry[1]}} & buffer_tile_y[1])
                           | ({9{pick_entry[2]}} & buffer_tile_y[2]) | ({9{pick_entry[3]}} & buffer_tile_y[3]);
    wire [7:0] pick_slot   = ({8{pick_entry[0]}} & buffer_slot[0]) | ({8{pick_entry[1]}} & buffer_slot[1])
                           | ({8{pick_entry[2]}} & buffer_slot[2]) | ({8{pick_entry[3]}} & buffer_slot[3]);

    // group register
    reg  [3:0]            group_seq;
    reg  [1:0]            group_pixel;
    reg  [64*LANES-1:0]   group_cover;
    reg  [3*LANES-1:0]    group_x;
    reg  [2:0]            group_y;
    reg  [3:0]            group_rate;
    reg  [11:0]           group_quad_x;
    reg  [11:0]           group_quad_y;
    reg  [7:0]            group_slot;
    reg                   group_last_quad;
    reg                   group_last_prim;
    reg                   group_no_pixels;

    wire                  issue_accept;
    wire                  group_move = group_valid & issue_accept;

    assign group_accept = ~group_valid | issue_accept;

    always @(posedge clk) begin
        if (reset)
            group_valid <= 1'b0;
        else
            group_valid <= pick_extract | (group_valid & ~group_move);
    end

    always @(posedge clk) begin
        if (pick_extract) begin
            group_seq       <= pick_seq;
            group_pixel     <= pick_pixel;
            group_cover     <= group_coverage;
            group_x         <= pick_column;
            group_y         <= pick_row;
            group_rate      <= pick_rate;
            group_quad_x    <= {pick_tile_x, pick_grid[1:0], 1'b0};
            group_quad_y    <= {pick_tile_y, pick_grid[3:2], 1'b0};
            group_slot      <= pick_slot;
            group_last_quad <= pick_last_quad;
            group_last_prim <= pick_last_prim;
            group_no_pixels <= pick_no_pixels;
        end
    end

    // ========================================================================
    // Centre clamp
    // ========================================================================

    wire group_wide4 = group_rate[3];
    wire group_wide2 = ~group_rate[3] & group_rate[2];
    wire group_tall4 = group_rate[1];
    wire group_tall2 = ~group_rate[1] & group_rate[0];

    // unclamped centre within the coarse pixel, 8w and 8h
    wire [5:0] centre_x = {group_wide4, group_wide2, ~group_wide4 & ~group_wide2, 3'd0};
    wire [5:0] centre_y = {group_tall4, group_tall2, ~group_tall4 & ~group_tall2, 3'd0};

    wire [7*LANES-1:0] clamp_ox;
    wire [7*LANES-1:0] clamp_oy;
    wire [LANES-1:0]   clamp_helper;

    function [1:0] first_of_four;
        input [3:0] bits;
        begin
            first_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
        end
    endfunction

    function [1:0] last_of_four;
        input [3:0] bits;
        begin
            last_of_four = bits[3] ? 2'd3 : bits[2] ? 2'd2 : bits[1] ? 2'd1 : 2'd0;
        end
    endfunction

    generate
        for (l = 0; l < LANES; l = l + 1) begin : clamp
            wire [63:0] coverage = group_cover[64*l +: 64];

            wire [15:0] column_samples;
            wire [15:0] row_samples;
            wire [15:0] column_order;
            wire [3:0]  column_any;
            wire [3:0]  row_any;

            for (i = 0; i < 4; i = i + 1) begin : fold
                for (j = 0; j < 4; j = j + 1) begin : sample
                    assign column_samples[4*i+j] = |{coverage[48+4*i+j], coverage[32+4*i+j],
                                                     coverage[16+4*i+j], coverage[4*i+j]};
                    assign row_samples[4*i+j]    = |{coverage[16*i+12+j], coverage[16*i+8+j],
                                                     coverage[16*i+4+j], coverage[16*i+j]};
                end

                // samples of a column from left to right are 2, 0, 3, 1
                assign column_order[4*i +: 4] = {column_samples[4*i+1], column_samples[4*i+3],
                                                 column_samples[4*i],   column_samples[4*i+2]};
                assign column_any[i] = |column_samples[4*i +: 4];
                assign row_any[i]    = |row_samples[4*i +: 4];
            end

            // Sample offsets are 2 modulo 4, so a sample position is its
            // column or row, its rank within it, and binary 10.
            wire [1:0] x_low_column  = first_of_four(column_any);
            wire [1:0] x_high_column = last_of_four(column_any);
            wire [1:0] y_low_row     = first_of_four(row_any);
            wire [1:0] y_high_row    = last_of_four(row_any);

            wire [5:0] x_low  = {x_low_column,  first_of_four(column_order[4*x_low_column +: 4]),  2'b10};
            wire [5:0] x_high = {x_high_column, last_of_four(column_order[4*x_high_column +: 4]),  2'b10};
            wire [5:0] y_low  = {y_low_row,     first_of_four(row_samples[4*y_low_row +: 4]),      2'b10};
            wire [5:0] y_high = {y_high_row,    last_of_four(row_samples[4*y_high_row +: 4]),      2'b10};

            // Whether every covered sample lies beyond the centre on one side,
            // decided from the coverage straight away instead of comparing the
            // encoded extremes.
            wire x_past_low  = group_wide4 ? ~(column_any[0] | column_any[1]) :
                               group_wide2 ? ~column_any[0] :
                               ~(column_samples[0] | column_samples[2]);
            wire x_past_high = group_wide4 ? ~(column_any[2] | column_any[3]) :
                               group_wide2 ? ~column_any[1] :
                               ~(column_samples[1] | column_samples[3]);
            wire y_past_low  = group_tall4 ? ~(row_any[0] | row_any[1]) :
                               group_tall2 ? ~row_any[0] :
                               ~(row_samples[0] | row_samples[1]);
            wire y_past_high = group_tall4 ? ~(row_any[2] | row_any[3]) :
                               group_tall2 ? ~row_any[1] :
                               ~(row_samples[2] | row_samples[3]);

            wire covered = |column_any;

            wire [5:0] x_offset = ~covered   ? centre_x :
                                  x_past_low  ? x_low :
                                  x_past_high ? x_high :
                                  centre_x;
            wire [5:0] y_offset = ~covered   ? centre_y :
                                  y_past_low  ? y_low :
                                  y_past_high ? y_high :
                                  centre_y;

            // the pixel's origin is aligned to its size, so the offset ORs in
            assign clamp_ox[7*l +: 7]  = {group_x[3*l +: 3], 4'd0} | {1'b0, x_offset};
            assign clamp_oy[7*l +: 7]  = {group_y, 4'd0} | {1'b0, y_offset};
            assign clamp_helper[l]     = ~covered & ~group_no_pixels;
        end
    endgenerate

    // ========================================================================
    // Issue
    // ========================================================================

    reg  [3:0]           issue_seq;
    reg  [64*LANES-1:0]  issue_cover;
    reg  [7*LANES-1:0]   issue_ox;
    reg  [7*LANES-1:0]   issue_oy;
    reg  [LANES-1:0]     issue_helper;
    reg  [3:0]           issue_rate;
    reg  [11:0]          issue_quad_x;
    reg  [11:0]          issue_quad_y;
    reg  [7:0]           issue_slot;
    reg                  issue_last_quad;
    reg                  issue_last_prim;
    reg                  issue_no_pixels;
    reg  [287:0]         issue_planes;
    reg                  issue_planes_ok;

    // The first group waits for quad credit and for its planes; the rest of the
    // quad follows on the next cycles without a check.
    assign issue_first      = issue_pixel == 2'd0;
    wire issue_planes_come  = planes_kept & (planes_seq == issue_seq);
    wire issue_planes_ready = issue_planes_ok | issue_planes_come | issue_no_pixels;
    wire issue_go           = issue_valid & (~issue_first | (quad_credit_ok & issue_planes_ready));

    assign issue_accept = ~issue_valid | issue_go;

    always @(posedge clk) begin
        if (reset)
            issue_valid <= 1'b0;
        else
            issue_valid <= group_move | (issue_valid & ~issue_go);
    end

    always @(posedge clk) begin
        if (group_move) begin
            issue_seq       <= group_seq;
            issue_pixel     <= group_pixel;
            issue_cover     <= group_cover;
            issue_ox        <= clamp_ox;
            issue_oy        <= clamp_oy;
            issue_helper    <= clamp_helper;
            issue_rate      <= group_rate;
            issue_quad_x    <= group_quad_x;
            issue_quad_y    <= group_quad_y;
            issue_slot      <= group_slot;
            issue_last_quad <= group_last_quad;
            issue_last_prim <= group_last_prim;
            issue_no_pixels <= group_no_pixels;
        end
    end

    // Planes of the issuing quad get their own register. Its tile's buffer may
    // be released as soon as the last group leaves the pick register, and the
    // next tile in that entry writes its planes there about nine cycles later,
    // possibly while a stalled quad still needs the old ones.
    //
    // A first group in the group register always moves on, because the issue
    // register then holds nothing or the last group of the quad before. The
    // wide load below therefore needs no quad credit in its enable.
    wire [3:0] group_planes_lead   = planes_seq - group_seq;
    wire       group_planes_stored = (group_planes_lead != 4'd0) & ~group_planes_lead[3];
    wire       group_planes_come   = planes_kept & (planes_seq == group_seq);
    wire       issue_planes_load   = group_valid & (group_pixel == 2'd0);
    wire       issue_planes_clk;

    cps_clock_gate u_issue_planes_gate (
        .clk         (clk),
        .enable      (issue_planes_load | (issue_planes_come & ~issue_planes_ok) | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (issue_planes_clk)
    );

    always @(posedge issue_planes_clk) begin
        issue_planes <= (issue_planes_load & group_planes_stored) ? buffer_planes[group_seq[1:0]] : planes;
    end

    always @(posedge clk) begin
        if (reset)
            issue_planes_ok <= 1'b0;
        else if (issue_planes_load)
            issue_planes_ok <= group_planes_stored | group_planes_come;
        else if (issue_planes_come)
            issue_planes_ok <= 1'b1;
    end

    // lane records
    assign lane_valid  = {LANES{issue_go}};
    assign lane_planes = issue_planes_ok ? issue_planes : planes;
    assign lane_ox     = issue_ox;
    assign lane_oy     = issue_oy;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : side
            localparam [1:0] LANE = l;

            assign lane_side[106*l +: 106] = {issue_no_pixels, issue_last_prim, issue_last_quad,
                                              issue_rate, issue_slot, issue_quad_y, issue_quad_x,
                                              issue_pixel | LANE, issue_helper[l],
                                              issue_cover[64*l +: 64]};
        end
    endgenerate

    assign quad_issued = issue_go & issue_first;
    assign grad_valid  = quad_issued;
    assign grad_data   = {lane_planes[255:192], lane_planes[159:96], lane_planes[63:0]};

    // ========================================================================
    // Assertions
    // ========================================================================

    wire merge_idle = (free_seq == tile_write_seq) & ~group_valid & ~issue_valid;

    credit_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        tile_valid |-> (tile_write_seq - free_seq) < 4'd4)
        else $error("tile arrived with all four buffers held");

    planes_behind_tile: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        planes_valid |-> await_count != 4'd0)
        else $error("planes arrived ahead of their tile");

    await_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        tile_valid |-> await_end < 4'd8)
        else $error("more than eight tiles wait for planes");

    first_group_moves: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        group_valid & (group_pixel == 2'd0) |-> group_move)
        else $error("first group held in the group register");

    last_group_behind: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        pick_valid & (pick_pixel == LAST_PIXEL) & group_valid & issue_valid |-> ~issue_first)
        else $error("last group waits behind the first group of another quad");

    // A tile taken into an idle merge at cycle 4 reaches the lanes at cycle 9
    // when its planes and the quad credit are there.
    first_quad_latency: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        $past(~reset & merge_idle & arrive_keep, 5) & quad_credit_ok |-> lane_valid[0])
        else $error("first quad from idle later than five cycles after the tile");

endmodule
