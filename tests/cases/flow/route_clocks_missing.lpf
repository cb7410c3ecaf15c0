# A clock constraint on a net that the route_clocks test design does not have
FREQUENCY PORT "clk" 50.0 MHZ;
FREQUENCY NET "absent_clock" 50.0 MHZ;
LOCATE COMP "clk" SITE "F2";
LOCATE COMP "d" SITE "E2";
LOCATE COMP "q" SITE "H3";
