# Tool commands behind the flow's steps; README.rst lists the versions

SYNTHESIS := gatesyn
ROUTER := laypnr
VIEWER := openroad
EQUIVALENCE := eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_FILES := $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/equivalence_netlist.tcl

# Synthesis: $(call synthesize,TOP,FOLDER); the caller exports RTL_FILES, SYNTH_SDC and the kit
synthesize = DESIGN_NAME=$(1) SYNTH_DIR=$(2) $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1

# Layout step: $(call layout,SCRIPT,LOG)
layout = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# GDS of a routed database: $(call stream_gds,DB,GDS,LOG)
stream_gds = GDS_DB=$(1) GDS_FILE=$(2) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(TOOLS_DIR)/gds.tcl > $(3) 2>&1

# Picture: $(call picture,SCRIPT,LOG); the layout tool draws none
picture = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence of a layout netlist with the RTL: $(call equivalence,TOP,DB,FOLDER,STAGES,RTL)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan outputs come off both sides and scan_en is held low.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	--ignore-assertions -o $(3)/in/reference.v --findings $(3)/reference.findings $(5) > $(3)/reference.log 2>&1
cp -r $(4) $(3)/in/stages
EQUIVALENCE_DB=$(2) EQUIVALENCE_NETLIST=$(3)/in/netlist.v \
	$(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(TOOLS_DIR)/equivalence_netlist.tcl > $(3)/netlist.log 2>&1
printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: $(1)" \
	"verilog_design2_top: $(1)" \
	"liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"constants: {scan_en: 0, scan_mode: 0}" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 900" \
	"report_json: report.json" \
	"log_file: check.log" > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 && touch passed
endef
comma := ,
space := $(subst ,, )

# Tools on this machine
.PHONY: check-tools
check-tools:
	$(SYNTHESIS) --version
	$(ROUTER) --version
	$(VIEWER) -version
	$(EQUIVALENCE) --version
