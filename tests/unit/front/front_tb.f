tests/unit/front/topo_front_tb.sv
