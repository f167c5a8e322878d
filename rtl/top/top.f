rtl/top/topo_shift_queue.sv
rtl/top/topo_spine_queue.sv
rtl/top/topo_column_stage.sv
rtl/top/topo_spine_segment.sv
rtl/top/topo_insertion_sorter.sv
rtl/top/topo_config_router.sv
rtl/top/topo_output_formatter.sv
rtl/top/topo_idle_control.sv
rtl/top/topo_top.sv
