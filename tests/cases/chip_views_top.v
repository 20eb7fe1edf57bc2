// Test of the hand-off views: the block alone in a chip, its clock from a chip pin. The layout script joins every
// other signal pin of the abstract to a chip pin of the same name, so the list follows the views.
module chip_views_top (
    clk
);
    input clk;

    cfr u_cfr (
        .clk(clk)
    );
endmodule
