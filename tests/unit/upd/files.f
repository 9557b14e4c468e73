../../../rtl/ocmp_pkg.sv
../../../rtl/upd_pkg.sv
../../../rtl/rls_gain.sv
../../../rtl/upd_lane.sv
tb_upd.sv
