# ============================================================================
# views.mk    Hand-off views of the core tile and the array
# ============================================================================

VIEWS_OUT       ?= build/views
VIEWS_COMMITTED ?= views

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The stages before are skipped when their inputs are unchanged. They run one
# after the other even under make -j, because the array's stages read the
# tile's views as files, not as make prerequisites.
.PHONY: views
.NOTPARALLEL: views

views: gds-tile abstract-tile synth-array gds-array abstract-array liberty-array
	python3 flow/views.py --tile $(TILE) --array $(ARRAY_OUT) --array-final $(ARRAY_FINAL) \
	  --out $(VIEWS_OUT)
	env FLOW_DIR=$(CURDIR)/flow HANDOFF_DB=$(ARRAY_OUT)/$(ARRAY_FINAL).odb \
	  HANDOFF_TABLES=$(VIEWS_OUT)/eca_array_tables.rst \
	  openroad -exit -no_init -threads 1 flow/handoff_tables.tcl
	python3 flow/liberty_arcs.py --ss $(ARRAY_OUT)/eca_array_ss.lib --ff $(ARRAY_OUT)/eca_array_ff.lib \
	  --arrivals-ss $(ARRAY_OUT)/clock_arrivals_ss.txt --arrivals-ff $(ARRAY_OUT)/clock_arrivals_ff.txt \
	  --tile-ss $(TILE_LIB) --tile-ff $(TILE_LIB_FF) \
	  --out $(VIEWS_OUT)/eca_array_timing.rst

# The committed LEF, Liberty, port and arc tables change only here, so that the
# sign-off runs' rebuilt check compares them with a fresh build.
.PHONY: commit-views

commit-views: views
	python3 flow/views.py --tile $(TILE) --array $(ARRAY_OUT) --array-final $(ARRAY_FINAL) \
	  --out $(VIEWS_OUT) --committed $(VIEWS_COMMITTED)
	cp $(VIEWS_OUT)/eca_array_tables.rst $(VIEWS_OUT)/eca_array_timing.rst $(VIEWS_COMMITTED)/
