rtl/sector/topo_chain_pkg.sv
rtl/sector/topo_run_gearbox.sv
rtl/sector/topo_run_cells.sv
rtl/sector/topo_labeler.sv
rtl/sector/topo_union_unit.sv
rtl/sector/topo_fold_queue.sv
rtl/sector/topo_feature_bank.sv
rtl/sector/topo_merge_tables.sv
rtl/sector/topo_reciprocal.sv
rtl/sector/topo_best.sv
rtl/sector/topo_resolver.sv
rtl/sector/topo_cluster_engine.sv
