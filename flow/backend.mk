# clock tree, routing, fill, ECO, final views and GDS (stages after legal placement)

# global route
GROUTE_ADJUST_METAL2 ?= 0.65
GROUTE_ADJUST_METAL3 ?= 0.5
GROUTE_ADJUST_UPPER ?= 0.15

# antenna repair
ANTENNA_MARGIN_PCT ?= 10

# clock tree cells
# Leaf buffers drive eight clock pins within 100 um. Subtrees are balanced behind their gates
# with chains of the balance buffer, which drives only the next cell.
CTS_LEAF_BUFFER ?= sg13g2_buf_4
CTS_BALANCE_BUFFER ?= sg13g2_buf_2

# hold repair margins
# The tree stage repairs with a wide margin on placement estimates, so that global routing, where
# each repair reroutes its nets, has little left. The ECO stage repairs on extracted parasitics,
# but its own buffers are timed on estimates until they are routed, and SRAM inputs at the slow
# corner came out 63 ps below a 0.05 ns margin, so it keeps 0.1 ns as well.
HOLD_MARGIN_CTS_NS ?= 0.1
HOLD_MARGIN_NS ?= 0.1

# setup margin of the tree stage's repair, on placement estimates with the extracted wire RC,
# which read up to 0.081 ns more slack than the routed block on its twenty worst paths
SETUP_MARGIN_CTS_NS ?= 0.15

# setup margin of the ECO stage's repair, on the routed block's extracted parasitics at the slow
# corner. Release 2.0's bar for func setup at slow is +0.30 ns. Without a margin the stage left
# +0.242 ns on a clock-gate enable (an sg13g2_nor4_1 driving 57 fF), which sign-off's own
# extraction read alike (+0.2419 ns, runs/flow_2_0.rst). The 0.05 ns above the bar is for the
# stage's new buffers, which are timed on estimates until they are routed.
SETUP_MARGIN_NS ?= 0.35

# The ECO buffers an SRAM read net at its pin when its extracted load at the slow corner
# exceeds this (the outputs allow 64 fF), or when it is longer than 250 um.
SRAM_READ_LOAD_FF ?= 48

# The ECO moves a port register to another clock net of its branch when its arrival at slow
# (extracted, with the 5% late derate) lies further than this from its clock's mean. Sign-off
# allows 0.5 ns without derates, and the moved pins are timed on estimates until routed.
PORT_SKEW_TARGET_NS ?= 0.35

# The tree stage moves a port register in the same way when its arrival on placement estimates
# lies further than this from the mean: the ECO's target less the 0.15 to 0.18 ns by which
# registers behind long clock wires read later once routed (flow/cts.tcl).
PORT_SKEW_TREE_NS ?= 0.2

export CTS_LEAF_BUFFER CTS_BALANCE_BUFFER PORT_SKEW_TARGET_NS PORT_SKEW_TREE_NS GROUTE_ADJUST_METAL2 GROUTE_ADJUST_METAL3 GROUTE_ADJUST_UPPER ANTENNA_MARGIN_PCT HOLD_MARGIN_CTS_NS HOLD_MARGIN_NS \
	SETUP_MARGIN_CTS_NS SETUP_MARGIN_NS SRAM_READ_LOAD_FF

cts_SETTINGS = $(openroad_SETTINGS) CTS_LEAF_BUFFER CTS_BALANCE_BUFFER HOLD_MARGIN_CTS_NS SETUP_MARGIN_CTS_NS MACRO_HALO_UM PORT_SKEW_TREE_NS
groute_SETTINGS = $(openroad_SETTINGS) GROUTE_ADJUST_METAL2 GROUTE_ADJUST_METAL3 GROUTE_ADJUST_UPPER ANTENNA_MARGIN_PCT
droute_SETTINGS = $(openroad_SETTINGS) ANTENNA_MARGIN_PCT
eco_SETTINGS = $(openroad_SETTINGS) PORT_SKEW_TARGET_NS HOLD_MARGIN_NS SETUP_MARGIN_NS ANTENNA_MARGIN_PCT MACRO_HALO_UM SRAM_READ_LOAD_FF

$(FLOW_BUILD)/8_cts.odb: $(call digest,$(FLOW_BUILD)/7_placed.odb flow/cts.tcl flow/port_skew.tcl flow/load.tcl $(SDC_FUNC) $(call settings,cts))
	$(OPENROAD) -log $(FLOW_BUILD)/8_cts.log flow/cts.tcl

$(FLOW_BUILD)/9_groute.odb: $(call digest,$(FLOW_BUILD)/8_cts.odb flow/global_route.tcl flow/load.tcl $(SDC_FUNC) $(call settings,groute))
	$(OPENROAD) -log $(FLOW_BUILD)/9_groute.log flow/global_route.tcl

$(FLOW_BUILD)/10_droute.odb: $(call digest,$(FLOW_BUILD)/9_groute.odb flow/detail_route.tcl flow/route_rules.tcl flow/load.tcl $(call settings,droute))
	$(OPENROAD) -log $(FLOW_BUILD)/10_droute.log flow/detail_route.tcl

$(FLOW_BUILD)/11_fill.odb: $(call digest,$(FLOW_BUILD)/10_droute.odb flow/fill.tcl flow/load.tcl $(call settings,openroad))
	$(OPENROAD) -log $(FLOW_BUILD)/11_fill.log flow/fill.tcl

$(FLOW_BUILD)/pic_final.odb: $(call digest,$(FLOW_BUILD)/11_fill.odb flow/eco.tcl flow/port_skew.tcl flow/route_rules.tcl flow/load.tcl $(SDC_FUNC) $(SDC_SHIFT) $(call settings,eco))
	$(OPENROAD) -log $(FLOW_BUILD)/12_eco.log flow/eco.tcl

$(FLOW_BUILD)/pic_final.def: $(call digest,$(FLOW_BUILD)/pic_final.odb flow/final.tcl flow/load.tcl $(SDC_FUNC) $(call settings,openroad))
	$(OPENROAD) -log $(FLOW_BUILD)/13_final.log flow/final.tcl

$(FLOW_BUILD)/pic_final.gds: $(call digest,$(FLOW_BUILD)/pic_final.def flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_path=$(FLOW_BUILD)/pic_final.def -rd gds_path=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd sram_dir=$(SRAM_DIR) -rd "macros=$(SRAM_MACROS)" \
	  > $(FLOW_BUILD)/14_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/14_gds.log; exit 1)

.PHONY: cts groute droute fill eco flow-final
cts: $(FLOW_BUILD)/8_cts.odb
groute: $(FLOW_BUILD)/9_groute.odb
droute: $(FLOW_BUILD)/10_droute.odb
fill: $(FLOW_BUILD)/11_fill.odb
eco: $(FLOW_BUILD)/pic_final.odb
flow-final: $(FLOW_BUILD)/pic_final.gds

