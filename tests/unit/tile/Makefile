# ---------------------------------------------------------------------------
# Makefile  Tile unit test
# ---------------------------------------------------------------------------

LANES ?= 8
READY ?= 2
SEED  ?= 1

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/tile_rtl/lanes_$(LANES)
HERE  := $(abspath .)

RTL := mpt_tile.v mpt_tile_lane.v mpt_tile_filter_multiplier.v mpt_tile_booth.v \
       mpt_tile_update_fifo.v mpt_tile_node.v mpt_clock_gate.v

.PHONY: test all clean

test: $(BUILD)/obj/Vmpt_tile_tb
	cd $(BUILD) && ./obj/Vmpt_tile_tb +ready=$(READY) +seed=$(SEED)

all:
	for lanes in 6 7 8 9; do \
	    for ready in 0 1 2; do \
	        $(MAKE) --no-print-directory test LANES=$$lanes READY=$$ready || exit 1; \
	    done; \
	done

# The RTL is copied so that LANES can be set in the copy of the config.
$(BUILD)/obj/Vmpt_tile_tb: $(addprefix $(ROOT)/rtl/,$(RTL)) $(ROOT)/rtl/mpt_config.vh \
                           mpt_tile_tb.sv ICGx1_ASAP7_75t_R.v gen_vectors.py $(ROOT)/model/mpt_model.py
	mkdir -p $(BUILD)/rtl
	cp $(addprefix $(ROOT)/rtl/,$(RTL)) $(BUILD)/rtl/
	sed 's/LANES            = 8;/LANES            = $(LANES);/' $(ROOT)/rtl/mpt_config.vh > $(BUILD)/rtl/mpt_config.vh
	python3 gen_vectors.py --lanes $(LANES) --seed $(SEED) --out $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	    -I$(BUILD)/rtl -I$(BUILD) --top-module mpt_tile_tb -Mdir $(BUILD)/obj \
	    $(HERE)/mpt_tile_tb.sv $(HERE)/ICGx1_ASAP7_75t_R.v $(addprefix $(BUILD)/rtl/,$(RTL)) > $(BUILD)/verilator.log 2>&1 \
	    || (tail -30 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(ROOT)/build/tile_rtl/lanes_*
