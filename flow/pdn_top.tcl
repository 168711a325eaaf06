# hermit_ppu power grid: rails and M5/M6 straps in the spine, an M7, M8 and M9 mesh over the
# block fed from the bump array, and each partition's M6 pins joined from M7
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's layers, so give them the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps sit in the free two thirds between the reserved stripes (2.56 um every 7.68 um from
# x = 1.28 um), one VSS strap on the left edge and one VDD strap on the right edge of every gap,
# 0.1 um from the stripes. Sign-off's drop analysis draws each partition's current from its M6 pins
# at the partition's middle (x = 64.3 and 278.0 um). With a pair in every other gap, the M6 path
# from there to the nearest M7 strap of its net was up to 5.2 um long and carried most of the
# 16 mV of VDD drop in top_signoff_2. Here the nearest straps are 0.7 to 2.5 um away.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 7.68 -offset 4.212 -nets VSS
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 7.68 -offset 8.588 -nets VDD
# M8 and M9 carry only supply. Sign-off's resistance for them is 0.401 ohm a square, and the deck
# allows no strap wider than 2 um and wants 1 um between straps over 1 um long, so the mesh is made
# of many 1.8 um straps: each net covers 1.8 of every 5.6 um on both layers (a sheet of about
# 1.25 ohm a square each way). A 25 um pitch left the drop at the partitions' supply pins at 8.5%
# (runs/top_signoff_1.rst).
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins are reached from the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells camera_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: their M4 supply bars are reached by the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
