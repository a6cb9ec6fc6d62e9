// Simulation model of the kit's SLVT ICG cell, which behaves as the LVT one
module ICGx2_ASAP7_75t_SL (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    ICGx2_ASAP7_75t_L gate (
        .CLK (CLK),
        .ENA (ENA),
        .SE  (SE),
        .GCLK(GCLK)
    );

endmodule
