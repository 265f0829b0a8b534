include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# REVISION F
# Four 512x64 macros in place of the eight 256x64, in a slot 200 um lower than the compact
# derivative's, with its constraints and its frame-store, spare-cell and port-buffer settings.
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# OUTLINE
# A's ring margins on the west and south sides, the core snapped inward to the site and row grid
# on the others: 2019.36 x 1111.32 um, 294 rows.
export SLOT = 2060.00 1160.00
export DIE_AREA = 0 0 2060.00 1160.00
export CORE_AREA = 20.16 22.68 2039.52 1134.00
export SLOT_UTILIZATION = 0.534

# MACROS
# One row of two north (R0) and one row of two south (MX), every macro's pins facing the centre
# band, and no channel. The middle gap is sized from the widest pin group over it.
export BANK_COUNT = 4
export BANK_PLACES = 0 west north_outer R0 1 east north_outer R0 2 west south_outer MX 3 east south_outer MX
export MIDDLE_GAP_FROM_PINS = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL =
