# ---------------------------------------------------------------------------
# Makefile  Tile unit test
# ---------------------------------------------------------------------------

LANES ?= $(shell sed -n 's/^localparam integer LANES *= *\([0-9]*\);.*/\1/p' ../../../rtl/mpt_config.vh)
READY ?= 2
SEED  ?= 1
NODES ?= 54

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/tile_rtl/lanes_$(LANES)
HERE  := $(abspath .)

RTL := mpt_tile.v mpt_tile_lane.v mpt_tile_filter_multiplier.v mpt_tile_booth.v \
       mpt_tile_update_fifo.v mpt_tile_node.v mpt_clock_gate.v

.PHONY: test build run all clean FORCE

test: build run

build: $(BUILD)/obj/Vmpt_tile_tb

run:
	cd $(BUILD) && ./obj/Vmpt_tile_tb +ready=$(READY) +seed=$(SEED)

all:
	for lanes in 6 7 8 9; do \
	    $(MAKE) --no-print-directory build LANES=$$lanes || exit 1; \
	    for ready in 0 1 2; do \
	        $(MAKE) --no-print-directory run LANES=$$lanes READY=$$ready || exit 1; \
	    done; \
	done

# The RTL is copied so that LANES can be set in the copy of the config.
$(BUILD)/obj/Vmpt_tile_tb: FORCE
	mkdir -p $(BUILD)/rtl
	cp $(addprefix $(ROOT)/rtl/,$(RTL)) $(BUILD)/rtl/
	sed 's/^localparam integer LANES *= *[0-9]*;/localparam integer LANES            = $(LANES);/' $(ROOT)/rtl/mpt_config.vh > $(BUILD)/rtl/mpt_config.vh
	python3 gen_vectors.py --lanes $(LANES) --seed $(SEED) --nodes $(NODES) --out $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	    -I$(BUILD)/rtl -I$(BUILD) --top-module mpt_tile_tb -Mdir $(BUILD)/obj \
	    $(HERE)/mpt_tile_tb.sv $(HERE)/../../../tb/models/ICGx1_ASAP7_75t_R.v $(addprefix $(BUILD)/rtl/,$(RTL)) > $(BUILD)/verilator.log 2>&1 \
	    || (tail -30 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(ROOT)/build/tile_rtl/lanes_*
