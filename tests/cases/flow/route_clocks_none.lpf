# Pins of the route_clocks test design and no clock constraint
LOCATE COMP "clk" SITE "F2";
LOCATE COMP "d" SITE "E2";
LOCATE COMP "q" SITE "H3";
