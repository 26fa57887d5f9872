# SPARE MAP
# Every spare cell of both levels (flow/scripts/spares.tcl), with its cell
# and place, from each level's final layout, held to the plan in the
# '# SPARES' block of the level's config.tcl. The rule of the hand-off view,
# in handoff.mk, writes it and copies it to doc/spare_map.csv. CHECK_ENGINE
# and CHECK_TOP name the levels, as for the project checks.
CHECK_TOP    ?= build/qrd
CHECK_ENGINE ?= build/qrd_engine
SPARE_MAP    := build/handoff/spare_map.csv

spare_map_levels = --level qrd_engine $(1) --level qrd $(2)

spare-map:
	@mkdir -p $(dir $(SPARE_MAP))
	python3 flow/handoff/spare_map.py $(call spare_map_levels,$(CHECK_ENGINE),$(CHECK_TOP)) --out $(SPARE_MAP)
	cp $(SPARE_MAP) doc/spare_map.csv

# SPARE MAP ON A BROKEN LAYOUT
# A copy of the engine's final DEF without spare_core_23_xor2 and with
# spare_core_41_buf one site (54 nm) further east must stop the map.
SPARE_MAP_BROKEN := build/handoff/spare_map_broken

spare-map-broken:
	rm -rf $(SPARE_MAP_BROKEN)
	mkdir -p $(SPARE_MAP_BROKEN)/qrd_engine
	cp $(CHECK_ENGINE)/4_place.def $(CHECK_ENGINE)/6_final.v $(CHECK_ENGINE)/scan_chains.csv $(SPARE_MAP_BROKEN)/qrd_engine/
	perl -ne 'next if /^\s*- spare_core_23_xor2 /; s/^(\s*- spare_core_41_buf \S+ \+ FIXED \( )(\d+)/$$1 . ($$2 + 54)/e; print' \
	  $(CHECK_ENGINE)/6_final.def >$(SPARE_MAP_BROKEN)/qrd_engine/6_final.def
	@python3 flow/handoff/spare_map.py $(call spare_map_levels,$(SPARE_MAP_BROKEN)/qrd_engine,$(CHECK_TOP)) \
	  --out $(SPARE_MAP_BROKEN)/spare_map.csv >$(SPARE_MAP_BROKEN)/spare_map.txt; \
	status=$$?; cat $(SPARE_MAP_BROKEN)/spare_map.txt; \
	if [ $$status -eq 1 ] && grep -q '^MISSING qrd_engine spare_core_23_xor2: no such instance' $(SPARE_MAP_BROKEN)/spare_map.txt \
	    && grep -q '^MOVED qrd_engine spare_core_41_buf: ' $(SPARE_MAP_BROKEN)/spare_map.txt \
	    && test ! -e $(SPARE_MAP_BROKEN)/spare_map.csv; then \
	  echo "the spare map failed the missing and the moved spare, as it must"; \
	else \
	  echo "the spare map did not catch the missing and the moved spare"; exit 1; \
	fi

.PHONY: spare-map spare-map-broken
