../../../rtl/ocmp_pkg.sv
../../../rtl/pix_in.sv
../../../rtl/tile_dec.sv
../../../rtl/inv_lane.sv
pix_tb.sv
