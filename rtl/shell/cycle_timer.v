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

    function [23:0] polynomial;
        input integer width;
        case (width)
            2:       polynomial = 24'h3;
            3:       polynomial = 24'h5;
            4:       polynomial = 24'h9;
            5:       polynomial = 24'h9;
            6:       polynomial = 24'h21;
            7:       polynomial = 24'h41;
            8:       polynomial = 24'h71;
            9:       polynomial = 24'h21;
            10:      polynomial = 24'h81;
            11:      polynomial = 24'h201;
            12:      polynomial = 24'h53;
            13:      polynomial = 24'h1b;
            14:      polynomial = 24'h2b;
            15:      polynomial = 24'h4001;
            16:      polynomial = 24'ha011;
            17:      polynomial = 24'h4001;
            18:      polynomial = 24'h801;
            19:      polynomial = 24'h47;
            20:      polynomial = 24'h20001;
            21:      polynomial = 24'h80001;
            22:      polynomial = 24'h200001;
            23:      polynomial = 24'h40001;
            default: polynomial = 24'hc20001;
        endcase
    endfunction

    localparam [23:0]      ALL_TAPS = polynomial(WIDTH);
    localparam [WIDTH-1:0] TAPS     = ALL_TAPS[WIDTH-1:0];
    localparam [WIDTH-1:0] START    = 1;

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
                if (exponent[i])
                    result = times_modulo(result, power);
                power = times_modulo(power, power);
            end
            power_of_x = result;
        end
    endfunction

    // The final state is x^CYCLES. done is a flop that rises with the step
    // into it, so that it feeds the step enable and its users without the
    // wide compare in front. The step is a bijection, so the step out of
    // x^(CYCLES-1) is the only one into the final state, and START is not
    // the final state since CYCLES is at least 1; done therefore equals
    // (state == x^CYCLES) from the first restart on. The timer bench checks
    // that done rises after exactly CYCLES enabled clocks.
    localparam [WIDTH-1:0] BEFORE_FINAL = power_of_x(CYCLES - 1);

    reg [WIDTH-1:0] state;
    reg             done_flag;

    always @(posedge clk) begin
        if (restart) begin
            state     <= START;
            done_flag <= 1'b0;
        end else if (enable && !done_flag) begin
            state     <= advance(state);
            done_flag <= (state == BEFORE_FINAL);
        end
    end

    assign done = done_flag;

endmodule
