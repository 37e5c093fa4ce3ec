# Unit testbenches of the arithmetic blocks, included by the top Makefile
PYTHON ?= python3
UNIT_BUILD ?= build/unit
UNIT_RANDOM ?= 200000
UNIT_SEED ?= 1
UNIT_JOBS ?= 4
UNIT_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j $(UNIT_JOBS) --x-assign unique --x-initial unique

# the RTL under test and the latencies that its specification gives
UNIT_RTL ?= rtl
UNIT_GAIN_LATENCY ?= 21
UNIT_DIV_LATENCY ?= 15
UNIT_ARITHMETIC_RTL = $(addprefix $(UNIT_RTL)/,gbt_fp_from_int.sv gbt_fp_square.sv gbt_fp_add.sv gbt_fp_div.sv)

.PHONY: unit-gain unit-div

unit-gain:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) tb/unit/gain_vectors.py --random $(UNIT_RANDOM) --seed $(UNIT_SEED) --out $(UNIT_BUILD)/gain_vectors.txt
	verilator $(UNIT_VERILATOR_FLAGS) --top-module gbt_gain_unit_tb -GLATENCY=$(UNIT_GAIN_LATENCY) -Mdir $(UNIT_BUILD)/gain \
	  $(UNIT_ARITHMETIC_RTL) $(UNIT_RTL)/gbt_gain.sv tb/unit/gbt_gain_unit_tb.sv
	$(UNIT_BUILD)/gain/Vgbt_gain_unit_tb +vectors=$(UNIT_BUILD)/gain_vectors.txt +seed=$(UNIT_SEED) +verilator+seed+$(UNIT_SEED) +verilator+rand+reset+2

unit-div:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) tb/unit/gain_vectors.py --divider --random $(UNIT_RANDOM) --seed $(UNIT_SEED) --out $(UNIT_BUILD)/div_vectors.txt
	verilator $(UNIT_VERILATOR_FLAGS) --top-module gbt_fp_div_unit_tb -GLATENCY=$(UNIT_DIV_LATENCY) -Mdir $(UNIT_BUILD)/div \
	  $(UNIT_RTL)/gbt_fp_div.sv tb/unit/gbt_fp_div_unit_tb.sv
	$(UNIT_BUILD)/div/Vgbt_fp_div_unit_tb +vectors=$(UNIT_BUILD)/div_vectors.txt +verilator+seed+$(UNIT_SEED) +verilator+rand+reset+2
