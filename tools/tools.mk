# Tool commands and their settings

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VIEWER ?= openroad
SEED ?= 1

# Simulator commands for the testbenches, followed by sources and plusargs
SIM_FMA_CMD = $(SIM) sim --top vtx_fma_tb --seed $(SEED)
SIM_TILE_CMD = $(SIM) sim --top vtx_tile_tb --seed $(SEED)
SIM_TOP_CMD = $(SIM) sim --top coulee_vtx_tb --seed $(SEED)

# Engine RTL runs from a random two-state start of the design, called with the seed
SIM_TOP_RANDOM_CMD = $(SIM) sim --top coulee_vtx_tb --seed $(1) --two-state=random:$(1) --two-state-module coulee_vtx

# Engine netlist runs, called with the seed, which also draws the random two-state start
SIM_GATES_CMD = $(SIM) sim --top coulee_vtx_tb --seed $(1) --threads 1 --build-threads 1 -nospecify \
  --two-state=random:$(1) --two-state-module coulee_vtx_tb

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := RVT LVT SLVT
lib_group = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call lib_group,SS)
FF_LIBS := $(call lib_group,FF)
TT_LIBS := $(call lib_group,TT)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Synthesis
# Flops and inferred clock gates stay on RVT, and SDF cells come only with the scan swap.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL ICG*DC_*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_ENV = THREADS=$(THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)'
SYNTH_RUN = $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, and pictures
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS := tools/hooks
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads 1
STREAM_RUN = klayout -zz

# Equivalence
EQUIV_JOB := tools/equiv.yaml
EQUIV_REF = $(SYNTH) ref
EQUIV_RUN = $(EQUIV) --config

# Log check of the layout tool
LOG_CHECK := tools/check_log.sh
