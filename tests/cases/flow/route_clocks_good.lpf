# Clock constraint and pins of the route_clocks test design
FREQUENCY PORT "clk" 50.0 MHZ;
LOCATE COMP "clk" SITE "F2";
LOCATE COMP "d" SITE "E2";
LOCATE COMP "q" SITE "H3";
