rdc_case.sv
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_mux.sv
