# Patched sources of stepping A1

# A copy of the RTL and the testbench under the build folder, with the
# patches of eco/ applied. A0's own sources are never touched.
A1_DIR := $(BUILD)/a1
A1_SRC := $(A1_DIR)/src
A1_PATCHES := $(ROOT)/eco/a1_rtl.patch $(ROOT)/eco/a1_bench.patch
A1_DESIGN := $(A1_DIR)/design.json
A1_SOURCES_STAMP := $(STAMPS)/a1/sources.stamp
A1_RTL = $(sort $(shell ls $(A1_SRC)/rtl/*.sv 2>/dev/null))

.PHONY: a1-sources
a1-sources: $(A1_DESIGN)

$(A1_SOURCES_STAMP): FORCE
	$(STAMP) $@ $(RTL) $(wildcard $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.sv) $(ROOT)/design.json \
	    $(A1_PATCHES) $(ROOT)/eco/design_json.py

$(A1_DESIGN): $(A1_SOURCES_STAMP)
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(A1_SRC)/
	for patch in $(A1_PATCHES); do \
	    echo "a1-sources: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(A1_SRC) < $$patch || exit 1; \
	done
	cd $(ROOT) && $(PYTHON) eco/design_json.py --design design.json --copy build/a1/src --out $@

# A1's bench on A0's RTL, which must fail on the gains' reset values, and A0's
# own bench on A0, which must pass
.PHONY: a1-bench-on-a0
a1-bench-on-a0:
	cd $(ROOT) && $(PYTHON) eco/bench_on_a0.py
