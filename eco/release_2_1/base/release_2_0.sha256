# Release 2.0's final netlist and DEF, run rel20b (make signoff on a clean clone of 6c90aec), written by
# sha256sum 7_eco.v 7_eco.def in that run's build/marmot_fbc
c0a1ee12033e95d36afad12ad773a5ca902894e99249ca3ff0458c04301a6525  7_eco.v
3ef7ec4014a178af281dda3bd6bee031716efbcd13456ee20cb3c4ffc573c1c3  7_eco.def
