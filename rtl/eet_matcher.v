// Template matcher

module eet_matcher #(
    parameter TEMPLATES = 64
) (
    input  wire                 clock,
    input  wire [89:0]          window,
    input  wire [TEMPLATES-1:0] template_enable,
    input  wire [1:0]           tolerance,
    output wire [1:0]           edge_found,
    output wire [11:0]          template_number,
    output wire [1:0]           center,
    output wire [7:0]           density
);

    localparam GROUPS = (TEMPLATES + 7) / 8;
    localparam NUMBER_WIDTH = (TEMPLATES > 32) ? 6 : 5;

    // No template has more than 39 care bits.
    localparam CARE_LIMIT = 45;

    // derive the edge normal and offset
    function integer normal_x;
        input integer t;
        begin
            case (t % 16)
                0, 1, 15: normal_x = 5;
                2, 14:    normal_x = 4;
                3, 13:    normal_x = 2;
                4, 12:    normal_x = 0;
                5, 11:    normal_x = -2;
                6, 10:    normal_x = -4;
                default:  normal_x = -5;
            endcase
        end
    endfunction

    function integer normal_y;
        input integer t;
        begin
            case (t % 16)
                3, 4, 5:    normal_y = 5;
                2, 6:       normal_y = 4;
                1, 7:       normal_y = 2;
                0, 8:       normal_y = 0;
                9, 15:      normal_y = -2;
                10, 14:     normal_y = -4;
                default:    normal_y = -5;
            endcase
        end
    endfunction

    function integer edge_offset;
        input integer t;
        begin
            case (t / 16)
                0:       edge_offset = 0;
                1:       edge_offset = 2;
                2:       edge_offset = -2;
                default: edge_offset = 4;
            endcase
        end
    endfunction

    function integer edge_distance;
        input integer t;
        input integer dx;
        input integer dy;
        begin
            edge_distance = normal_x(t) * dx + normal_y(t) * dy + edge_offset(t);
        end
    endfunction

    // list the care bits in raster order
    function integer care_count;
        input integer t;
        integer dx;
        integer dy;
        integer distance;
        begin
            care_count = 0;
            for (dy = -4; dy <= 4; dy = dy + 1)
                for (dx = -4; dx <= 4; dx = dx + 1) begin
                    distance = edge_distance(t, dx, dy);
                    if (distance >= -8 && distance <= 8)
                        care_count = care_count + 1;
                end
        end
    endfunction

    function [7*CARE_LIMIT-1:0] care_positions;
        input integer t;
        integer dx;
        integer dy;
        integer distance;
        integer position;
        integer k;
        begin
            care_positions = {7*CARE_LIMIT{1'b0}};
            k = 0;
            for (dy = -4; dy <= 4; dy = dy + 1)
                for (dx = -4; dx <= 4; dx = dx + 1) begin
                    distance = edge_distance(t, dx, dy);
                    if (distance >= -8 && distance <= 8) begin
                        position = 9 * (dy + 4) + dx + 4;
                        care_positions[7*k +: 7] = position[6:0];
                        k = k + 1;
                    end
                end
        end
    endfunction

    function [CARE_LIMIT-1:0] care_values;
        input integer t;
        integer dx;
        integer dy;
        integer distance;
        integer k;
        begin
            care_values = {CARE_LIMIT{1'b0}};
            k = 0;
            for (dy = -4; dy <= 4; dy = dy + 1)
                for (dx = -4; dx <= 4; dx = dx + 1) begin
                    distance = edge_distance(t, dx, dy);
                    if (distance >= -8 && distance <= 8) begin
                        care_values[k] = distance > 0;
                        k = k + 1;
                    end
                end
        end
    endfunction

    // count up to four
    function [2:0] limited_sum;
        input [2:0] first;
        input [2:0] second;
        input [2:0] third;
        reg   [3:0] sum;
        begin
            sum = {1'b0, first} + {1'b0, second} + {1'b0, third};
            limited_sum = (sum > 4'd4) ? 3'd4 : sum[2:0];
        end
    endfunction

    function [2:0] mismatch_limit;
        input [CARE_LIMIT-1:0] bits;
        reg   [29:0] triples;
        reg   [14:0] nines;
        integer i;
        begin
            for (i = 0; i < 15; i = i + 1)
                triples[2*i +: 2] = {1'b0, bits[3*i]} + {1'b0, bits[3*i+1]} + {1'b0, bits[3*i+2]};
            for (i = 0; i < 5; i = i + 1)
                nines[3*i +: 3] = limited_sum({1'b0, triples[6*i +: 2]},
                                              {1'b0, triples[6*i+2 +: 2]},
                                              {1'b0, triples[6*i+4 +: 2]});
            mismatch_limit = limited_sum(limited_sum(nines[2:0], nines[5:3], nines[8:6]),
                                         nines[11:9], nines[14:12]);
        end
    endfunction

    function [3:0] ones;
        input [8:0] bits;
        integer i;
        begin
            ones = 4'd0;
            for (i = 0; i < 9; i = i + 1)
                ones = ones + {3'b000, bits[i]};
        end
    endfunction

    // pick the better of two candidates {hit, mismatches[1:0], number[2:0]}, the left one lower
    function [5:0] better;
        input [5:0] left;
        input [5:0] right;
        begin
            if (right[5] && (!left[5] || right[4:3] < left[4:3]))
                better = right;
            else
                better = left;
        end
    endfunction

    function [5:0] best_of_eight;
        input [47:0] candidates;
        begin
            best_of_eight = better(better(better(candidates[5:0], candidates[11:6]),
                                          better(candidates[17:12], candidates[23:18])),
                                   better(better(candidates[29:24], candidates[35:30]),
                                          better(candidates[41:36], candidates[47:42])));
        end
    endfunction

    genvar pixel;
    genvar t;
    genvar k;
    genvar group;
    generate
        for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : g_pixel
            wire [80:0]            square;
            wire [3*TEMPLATES-1:0] counts;
            wire [47:0]            group_candidates;
            wire [23:0]            group_numbers;
            wire [5:0]             winner;
            wire [5:0]             number;
            reg  [3:0]             density_a;
            reg  [6*GROUPS-1:0]    group_best;
            reg  [3:0]             density_b;
            reg                    edge_c;
            reg  [NUMBER_WIDTH-1:0] number_c;
            reg  [3:0]             density_c;
            reg                    center_c;

            // cut out the pixel's 9x9 square, raster order
            for (k = 0; k < 81; k = k + 1) begin : g_square
                assign square[k] = window[10 * (k / 9) + k % 9 + pixel];
            end

            // count the mismatches of every template, and the density (stage 1)
            for (t = 0; t < TEMPLATES; t = t + 1) begin : g_template
                localparam integer CARE_COUNT = care_count(t);
                localparam [7*CARE_LIMIT-1:0] POSITIONS = care_positions(t);
                localparam [CARE_LIMIT-1:0] VALUES = care_values(t);

                wire [CARE_LIMIT-1:0] difference;
                reg  [2:0]            count;

                for (k = 0; k < CARE_LIMIT; k = k + 1) begin : g_care
                    if (k < CARE_COUNT) begin : g_used
                        assign difference[k] = square[POSITIONS[7*k +: 7]] ^ VALUES[k];
                    end else begin : g_unused
                        assign difference[k] = 1'b0;
                    end
                end

                always @(posedge clock)
                    count <= mismatch_limit(difference);

                assign counts[3*t +: 3] = count;
            end

            always @(posedge clock)
                density_a <= ones({square[50:48], square[41:39], square[32:30]});

            // find the best match within each group of eight (stage 2)
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [47:0] candidates;

                for (k = 0; k < 8; k = k + 1) begin : g_member
                    localparam [2:0] MEMBER = k;

                    if (8 * group + k < TEMPLATES) begin : g_used
                        wire [2:0] count = counts[3*(8*group+k) +: 3];
                        wire       hit = template_enable[8*group+k] && count <= {1'b0, tolerance};

                        assign candidates[6*k +: 6] = {hit, count[1:0], MEMBER};
                    end else begin : g_unused
                        assign candidates[6*k +: 6] = 6'd0;
                    end
                end

                always @(posedge clock)
                    group_best[6*group +: 6] <= best_of_eight(candidates);
            end

            always @(posedge clock)
                density_b <= density_a;

            // find the best group (stage 3)
            for (group = 0; group < 8; group = group + 1) begin : g_group_candidate
                localparam [2:0] GROUP = group;

                if (group < GROUPS) begin : g_used
                    assign group_candidates[6*group +: 6] = {group_best[6*group+3 +: 3], GROUP};
                    assign group_numbers[3*group +: 3] = group_best[6*group +: 3];
                end else begin : g_unused
                    assign group_candidates[6*group +: 6] = 6'd0;
                    assign group_numbers[3*group +: 3] = 3'd0;
                end
            end

            assign winner = best_of_eight(group_candidates);
            assign number = {winner[2:0], group_numbers[3*winner[2:0] +: 3]};

            always @(posedge clock) begin
                edge_c <= winner[5];
                number_c <= number[NUMBER_WIDTH-1:0];
                density_c <= density_b;
            end

            // Take the center from the window, which has shifted it two
            // columns left by now. A delay line of its own would only repeat
            // window registers.
            always @(posedge clock)
                center_c <= window[40 + pixel];

            assign edge_found[pixel] = edge_c;
            if (NUMBER_WIDTH == 6) begin : g_number_full
                assign template_number[6*pixel +: 6] = number_c;
            end else begin : g_number_short
                assign template_number[6*pixel +: 6] = {1'b0, number_c};
            end
            assign center[pixel] = center_c;
            assign density[4*pixel +: 4] = density_c;
        end
    endgenerate

endmodule
