// Output registers of one SRAM macro position in both releases, with the
// memory abstracted. A read returns the word that the macro's output already
// holds when it reads the same address again and no write has reached that
// address since. Otherwise release 3.0's read returns a free word, and
// release 3.1's returns what release 3.0 reads in the same cycle from the
// same address, or a free word of its own. Any memory can give these values,
// so whatever holds for every choice holds for the real macro.
module macro_pair #(
    parameter ADDRESS_WIDTH = 10
) (
    input  wire                     clk,
    input  wire                     previous_read,
    input  wire [ADDRESS_WIDTH-1:0] previous_read_address,
    input  wire                     previous_write,
    input  wire [ADDRESS_WIDTH-1:0] previous_write_address,
    input  wire                     current_read,
    input  wire [ADDRESS_WIDTH-1:0] current_read_address,
    input  wire                     current_write,
    input  wire [ADDRESS_WIDTH-1:0] current_write_address,
    input  wire [31:0]              previous_fresh,
    input  wire [31:0]              current_fresh,
    output reg  [31:0]              previous_dout,
    output reg  [31:0]              current_dout
);

    reg [ADDRESS_WIDTH-1:0] previous_last;
    reg                     previous_written;
    reg [ADDRESS_WIDTH-1:0] current_last;
    reg                     current_written;

    wire        previous_again = (previous_read_address == previous_last) & ~previous_written;
    wire        current_again = (current_read_address == current_last) & ~current_written;
    wire [31:0] previous_word = previous_again ? previous_dout : previous_fresh;
    wire        shared = previous_read & (previous_read_address == current_read_address);

    always @(posedge clk) begin
        if (previous_read) begin
            previous_dout <= previous_word;
            previous_last <= previous_read_address;
            previous_written <= 1'b0;
        end else if (previous_write & (previous_write_address == previous_last)) begin
            previous_written <= 1'b1;
        end
        if (current_read) begin
            current_dout <= shared ? previous_word : (current_again ? current_dout : current_fresh);
            current_last <= current_read_address;
            current_written <= 1'b0;
        end else if (current_write & (current_write_address == current_last)) begin
            current_written <= 1'b1;
        end
    end

endmodule
