tests/unit/front/topo_cluster_engine_stub.sv
