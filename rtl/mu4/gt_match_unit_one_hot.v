// One road against one tower-view, with the road's group fields already
// decoded: each plane's select is the AND-OR of its sixteen hit bits with the
// one-hot group select, then the five-of-six vote as in gt_match_unit
module gt_match_unit_one_hot (
    input  wire [95:0] group_select,
    input  wire [95:0] view,
    output wire        survive,
    output wire [2:0]  hit_code
);

    // Group select
    wire [5:0] miss;

    genvar plane;
    generate
        for (plane = 0; plane < 6; plane = plane + 1) begin : g_plane
            assign miss[plane] = ~|(view[16*plane +: 16] & group_select[16*plane +: 16]);
        end
    endgenerate

    // Vote: at most one plane missed
    wire [5:0] miss_below;

    assign miss_below[0] = 1'b0;

    genvar lower;
    generate
        for (lower = 1; lower < 6; lower = lower + 1) begin : g_below
            assign miss_below[lower] = miss_below[lower - 1] | miss[lower - 1];
        end
    endgenerate

    assign survive = ~|(miss & miss_below);

    // Hit code: the missed plane, or 6 with every plane hit
    wire all_hit = ~|miss;

    assign hit_code[0] = miss[1] | miss[3] | miss[5];
    assign hit_code[1] = miss[2] | miss[3] | all_hit;
    assign hit_code[2] = miss[4] | miss[5] | all_hit;

endmodule
