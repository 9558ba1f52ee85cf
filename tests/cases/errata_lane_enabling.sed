# A CTRL write that enables a lane no longer keeps a BIST request taken in the same cycle from starting.
/\.lanes_enabling /s/(lane_enabling)/(1'b0)/
