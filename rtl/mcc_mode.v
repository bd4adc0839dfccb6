// Mode register that selects BIST mode, loaded from bist_en only inside reset.
module mcc_mode (
    input  wire clk,
    input  wire load,
    input  wire scan_mode,
    input  wire bist_en,
    output reg  bist_mode
);

    // The register has no clear because it must hold its value while the units are in reset. It holds in scan
    // mode too and stays off the scan chains, so that neither shift nor capture moves the memories' BIST enables.
    always @(posedge clk) begin
        if (load && !scan_mode) begin
            bist_mode <= bist_en;
        end
    end

endmodule
