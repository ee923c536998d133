// Clock gate on the kit ICG cell
module clock_gate (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK(GCLK),
        .ENA(ENA),
        .SE(SE),
        .CLK(CLK)
    );

endmodule
