# The ECO is one patch over the frozen sources. It is applied to a copy under build/eco/src, and the
# copy is built and run by this Makefile's own rules from that folder, so the tree still rebuilds the
# frozen release.
ECO_PATCH ?= eco/threshold_equal.patch
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_COPIED = rtl tb models designs
ECO_INPUTS = $(ECO_PATCH) $(wildcard $(addsuffix /*,$(ECO_COPIED)))

# this Makefile run from another folder, which holds its own sources and build/
eco_make = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/Makefile -I $(CURDIR)

.PHONY: eco-source bench-eco eco-cross

# Offsets are taken, fuzz is not, so a hunk whose context has changed fails rather than landing
# beside its place.
eco_apply = patch -d $(ECO_SRC).new -p1 --fuzz=0 --batch --no-backup-if-mismatch -i $(CURDIR)/$(ECO_PATCH)

eco-source: $(ECO_SRC)/source.sha256

$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO_INPUTS),cp -r $(ECO_COPIED); $(eco_apply))

$(ECO_SRC)/source.sha256: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	$(eco_apply) > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "$(ECO_PATCH) does not apply"; exit 1; }
	@cat $(ECO_DIR)/patch.log
	mv $(ECO_SRC).new $(ECO_SRC)
	cp $< $@

# every run of the patched bench on the patched rtl, as make bench runs them
bench-eco: $(ECO_SRC)/source.sha256
	$(call eco_make,$(ECO_SRC)) bench

# Cross runs: the tree's bench on the patched rtl, and the patched bench on the tree's rtl. Each
# passes only when the bench fails, in the runs named for it or else in any run, and a run that
# ends without a verdict line fails it.
ECO_CROSS = tree_bench eco_bench
ECO_CROSS_RTL_tree_bench = $(ECO_SRC)/rtl
ECO_CROSS_TB_tree_bench = tb
ECO_CROSS_RTL_eco_bench = rtl
ECO_CROSS_TB_eco_bench = $(ECO_SRC)/tb
ECO_CROSS_FAILS_eco_bench = burst

eco-cross:
	@status=0; for side in $(ECO_CROSS); do \
		$(MAKE) --no-print-directory eco-cross-$$side || status=1; \
	done; exit $$status

.PHONY: $(addprefix eco-cross-,$(ECO_CROSS))
$(addprefix eco-cross-,$(ECO_CROSS)): eco-cross-%: $(ECO_SRC)/source.sha256 FORCE
	rm -rf $(ECO_DIR)/cross/$*
	mkdir -p $(ECO_DIR)/cross/$*
	cp -r $(ECO_CROSS_RTL_$*) $(ECO_DIR)/cross/$*/rtl
	cp -r $(ECO_CROSS_TB_$*) $(ECO_DIR)/cross/$*/tb
	cp -r models designs $(ECO_DIR)/cross/$*/
	$(call eco_make,$(ECO_DIR)/cross/$*) -k bench > $(ECO_DIR)/cross/$*.log 2>&1 || true
	@status=0; failed=""; passed=""; \
	for run in $(BENCH_RUNS); do \
		log=$(ECO_DIR)/cross/$*/build/bench/run.$$run.log; \
		if ! grep -Eq '^BENCH (PASS$$|FAIL: )' $$log 2>/dev/null; then \
			echo "$*: run $$run gave no verdict"; status=1; \
		elif grep -q '^BENCH FAIL' $$log; then \
			failed="$$failed $$run"; grep -m 3 '^BENCH FAIL at' $$log | sed "s/^/$*: $$run: /" | cut -c 1-200; \
		else \
			passed="$$passed $$run"; \
		fi; \
	done; \
	echo "$*: failed:$${failed:- none}; passed:$${passed:- none}"; \
	if [ -n "$(ECO_CROSS_FAILS_$*)" ]; then \
		for run in $(ECO_CROSS_FAILS_$*); do \
			case " $$failed " in *" $$run "*) ;; *) echo "$*: run $$run did not fail"; status=1;; esac; \
		done; \
	elif [ -z "$$failed" ]; then \
		echo "$*: no run failed"; status=1; \
	fi; \
	[ $$status = 0 ] && echo "$*: PASS (the bench tells the builds apart)" || echo "$*: FAIL"; exit $$status
