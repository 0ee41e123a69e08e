// Revision code, one tie-cell pair a bit
module acq_revision_code #(
    parameter logic [7:0] CODE = 8'h10
) (
    output logic [7:0] code
);

    // Both cells of a pair are kept even though one output is unused. A metal revision changes
    // a bit by moving its net to the other cell of the pair, so no cell has to be added.
    for (genvar i = 0; i < 8; i++) begin : bits
        logic high;
        logic low;

        (* keep *) sg13g2_tiehi u_high (
            .L_HI (high)
        );

        (* keep *) sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign code[i] = CODE[i] ? high : low;
    end

endmodule
