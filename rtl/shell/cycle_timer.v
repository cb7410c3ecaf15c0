// ---------------------------------------------------------------------------
// cycle_timer.v  Saturating cycle timer on an LFSR
// ---------------------------------------------------------------------------
module cycle_timer #(
    // From 1 to 2^24 - 2
    parameter CYCLES = 16
) (
    input  wire clk,
    input  wire restart,
    input  wire enable,
    output wire done
);

    // A Galois LFSR stands in for a binary count, so the timer has no carry
    // chain. Started from 1, after n steps it holds x^n modulo its
    // polynomial, which gives the final state by squaring and multiplying.
    // The polynomial is primitive and its period exceeds CYCLES, so the
    // final state is not passed through earlier.
    localparam WIDTH = (CYCLES < 2) ? 2 : $clog2(CYCLES + 2);

    function [WIDTH-1:0] polynomial;
        input integer width;
        case (width)
            2:       polynomial = 'h3;
            3:       polynomial = 'h5;
            4:       polynomial = 'h9;
            5:       polynomial = 'h9;
            6:       polynomial = 'h21;
            7:       polynomial = 'h41;
            8:       polynomial = 'h71;
            9:       polynomial = 'h21;
            10:      polynomial = 'h81;
            11:      polynomial = 'h201;
            12:      polynomial = 'h53;
            13:      polynomial = 'h1b;
            14:      polynomial = 'h2b;
            15:      polynomial = 'h4001;
            16:      polynomial = 'ha011;
            17:      polynomial = 'h4001;
            18:      polynomial = 'h801;
            19:      polynomial = 'h47;
            20:      polynomial = 'h20001;
            21:      polynomial = 'h80001;
            22:      polynomial = 'h200001;
            23:      polynomial = 'h40001;
            default: polynomial = 'hc20001;
        endcase
    endfunction

    localparam [WIDTH-1:0] TAPS  = polynomial(WIDTH);
    localparam [WIDTH-1:0] START = 1;

    function [WIDTH-1:0] advance;
        input [WIDTH-1:0] state;
        advance = {state[WIDTH-2:0], 1'b0} ^ (state[WIDTH-1] ? TAPS : {WIDTH{1'b0}});
    endfunction

    function [WIDTH-1:0] times_modulo;
        input [WIDTH-1:0] left;
        input [WIDTH-1:0] right;
        integer i;
        reg [WIDTH-1:0] product;
        reg [WIDTH-1:0] shifted;
        begin
            product = {WIDTH{1'b0}};
            shifted = left;
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (right[i])
                    product = product ^ shifted;
                shifted = advance(shifted);
            end
            times_modulo = product;
        end
    endfunction

    function [WIDTH-1:0] power_of_x;
        input integer exponent;
        integer i;
        reg [WIDTH-1:0] power;
        reg [WIDTH-1:0] result;
        begin
            power  = 2;
            result = START;
            for (i = 0; i < 31; i = i + 1) begin
                if ((exponent >> i) & 1)
                    result = times_modulo(result, power);
                power = times_modulo(power, power);
            end
            power_of_x = result;
        end
    endfunction

    localparam [WIDTH-1:0] FINAL = power_of_x(CYCLES);

    reg [WIDTH-1:0] state;

    always @(posedge clk) begin
        if (restart)
            state <= START;
        else if (enable && !done)
            state <= advance(state);
    end

    assign done = (state == FINAL);

endmodule
