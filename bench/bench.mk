# Bench sources of release 1.3

BENCH_BUILD := build/bench
BENCH_SRC := $(BENCH_BUILD)/src
BENCH_PATCHES := bench/model.patch bench/tb.patch
BENCH_STAMP := $(BENCH_BUILD)/sources.stamp
BENCH_FILES := model/aff_ref_model.sv $(wildcard tb/*.sv) tb/README.rst

.PHONY: bench-sources

# Copy the frozen bench and model and apply the patches to the copy, so that the
# frozen files stay as the lock holds them. The copy is replaced only when its
# content changes, so that the runs built from it are not rebuilt.
$(BENCH_STAMP): $(BENCH_PATCHES) $(wildcard tb/* model/*.sv sim/macros/*) bench/bench.mk
	@rm -rf $(BENCH_SRC).new
	@mkdir -p $(BENCH_SRC).new
	@cp -r tb model sim $(BENCH_SRC).new/
	@for patch in $(BENCH_PATCHES); do \
	  echo "== applying $$patch to $(BENCH_SRC)"; \
	  patch -s -d $(BENCH_SRC).new -p1 < $$patch || exit 1; \
	done
	@if diff -r -q $(BENCH_SRC).new $(BENCH_SRC) > /dev/null 2>&1; then \
	  rm -rf $(BENCH_SRC).new; \
	else \
	  rm -rf $(BENCH_SRC) && mv $(BENCH_SRC).new $(BENCH_SRC); \
	fi
	@touch $@

$(addprefix $(BENCH_SRC)/,$(BENCH_FILES)): $(BENCH_STAMP) ;

bench-sources: $(BENCH_STAMP)
