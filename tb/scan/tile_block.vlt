`verilator_config

// Verilate the tile once for all its instances at the top
hier_block -module "eis_tile"
