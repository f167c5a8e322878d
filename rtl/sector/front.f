rtl/sector/topo_reset.sv
rtl/sector/topo_link_rx.sv
rtl/sector/topo_fifo_reset.sv
rtl/sector/topo_fifo.sv
rtl/sector/topo_header.sv
rtl/sector/topo_header_up_queue.sv
rtl/sector/topo_code_cell.sv
rtl/sector/topo_classifier.sv
rtl/sector/topo_classifier_queue.sv
rtl/sector/topo_config_port.sv
rtl/sector/topo_config.sv
rtl/sector/topo_cand.sv
rtl/sector/topo_clock.sv
rtl/sector/topo_sector.sv
