# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps tie every rail, because M8 runs the same way as the rails and cannot
# reach them alone. M8 and M9 form the mesh, with the block's supply pins on M9.
# The mesh has the density that the bank field needs (half the resistance of a 10.8 um
# pitch) everywhere, because a denser patch over the banks would need its own joints at
# the field's edge, and M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays in the stacks break the V6 spacing rule and the M8 to M9 cuts
# break the GDS wires check, so both take the cut pitches that pass. A stack as tall as
# the 1.6 um M8 strap closes every M6 track under the strap, 59% of them, and over the
# banks M6 is the only horizontal layer. Two rows of cuts keep the stack to about
# 0.2 um (global routing overflow 7,132 with full stacks, 247 with two rows).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# The SRAMs bring their supply on M4 stripes. M5 straps over each one take them up to M8.
# The halo also keeps the core straps away, so above and below a macro it must stay
# under the rows' 0.54 um gap. With 1.0 um the first rail beside a bank had no via to M5
# over the bank (43 um between vias over banks 1 and 2) and carried the block's worst
# drop. A table abuts bank 0 or 4 with its east side, where a halo would cut that bank's
# first strap along the table's height.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo {1.0 0.3 1.0 0.3}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

define_pdn_grid -name table -voltage_domains CORE -macro -cells $table_master -halo {1.0 0.3 0.0 0.3}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

pdngen
