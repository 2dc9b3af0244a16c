../../rtl/tnl_lane_regfile.sv
../../rtl/tnl_lane_multiplier.sv
../../rtl/tnl_lane_shifter.sv
../../rtl/tnl_lane_writeback.sv
../../rtl/tnl_lane.sv
lane_reference_pkg.sv
tb_lane.sv
