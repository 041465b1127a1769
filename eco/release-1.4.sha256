1800eeed03b29663d772719489eab46e5f9ff5457441cdd481af055731d78280  boundary_pe.sv
dc3981570537a04635689e2b4ccb4afb8be3edbd5dd9fd83a983a64d04b29794  capture_buffer.sv
88b40d7f6321b33643b4365f116e70fc195b575b5caa99fcc66fb8552caa16de  clock_gate.sv
72483ffee463b3625cf97d27cb737c46cecc381919e73c88c17985807d85dd73  config_port.sv
90c2f333f9ce4e26ae24aece2458e72281b5a6300cb4c00ac6d75b50a1cbd14a  factor_store.sv
c519cde47fd4b73dfe9844d526dd6f655c70ad12e8ae5a2ca3e0826504f2a71f  flush_unit.sv
aba0962da105a7aed531d2303981f7ed05abe962974467dbb8d922dc301c96d9  internal_pe.sv
8d508aa1612bb10dedab3cdaf6f6388bd775c359ed4f7a18acdb4079a986aa02  nulling_engine.sv
8bb2c55b73c83f8488eca7a3d850229c5343d11d941304062c56edba989603c1  nulling_pkg.sv
1ef6d7ce68b558fc4f1444f39c67db3f1693ca3d83cda94d887a7a5e244cdd46  regfile_128x64.sv
f2e2081d6c54f53315fc5fdd64fde1c8a60daeafaeffb2d35b61d536a5197505  reset_sync.sv
0b641172d6344dd560348d929eaa1ffadb9a5bff2a65a689be5b1a5f59f54a7b  scheduler.sv
8fc6bead7560a5749822813c13459f21b9fe24b8b7e796717ca1086abf4606cd  sram_64x256.sv
95fae3385e8a68f151bc68436761f0ed6d7c571239daba39d7a7b5ae89778aaa  weight_history.sv
