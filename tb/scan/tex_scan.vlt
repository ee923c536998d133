`verilator_config

hier_block -module "falconet_slice"
