// State SRAM wrapper
module state_ram #(
    parameter bit ACCESS_READ = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        access_select,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_data,
    output logic [31:0] access_read_data,
    input  logic        read_select,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic        access_chip_select_n;
    logic        read_chip_select_n;
    logic [31:0] access_dout;
    logic [31:0] read_dout;
    logic        read_pending;

    // Keep the macro idle during scan shift
    assign access_chip_select_n = !access_select || scan_en;
    assign read_chip_select_n = !read_select || scan_en;

    sky130_sram_1kbyte_1rw1r_32x256_8 memory (
        .clk0   (clk),
        .csb0   (access_chip_select_n),
        .web0   (!access_write),
        .wmask0 (4'hF),
        .addr0  (access_address),
        .din0   (access_data),
        .dout0  (access_dout),
        .clk1   (clk),
        .csb1   (read_chip_select_n),
        .addr1  (read_address),
        .dout1  (read_dout)
    );

    // Capture read data only after a read, because the macro drives unknown data otherwise
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_pending <= !read_chip_select_n;
            if (read_pending) begin
                read_data <= read_dout;
            end
        end
    end

    if (ACCESS_READ) begin : access_port_read
        logic access_pending;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                access_pending <= 1'b0;
                access_read_data <= 32'd0;
            end else begin
                access_pending <= !access_chip_select_n && !access_write;
                if (access_pending) begin
                    access_read_data <= access_dout;
                end
            end
        end
    end else begin : access_port_write_only
        logic [31:0] unused_access_dout;

        assign unused_access_dout = access_dout;
        assign access_read_data = 32'd0;
    end

endmodule
