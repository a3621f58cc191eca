# sequential equivalence of release 1.6's RTL patches against release 1.4's
# modules, included by the Makefile

FORMAL_BUILD = build/formal
FORMAL_GOLD_SRC ?= build/eco/src_1_4
FORMAL_GATE_SRC ?= build/eco/src_lp
FORMAL_TIMEOUT ?= 660
FORMAL_TRACE_LINES ?= 12
# the miters, scripts and stubs; a release may read a patched copy
FORMAL_SOURCES_DIR ?= formal

FORMAL_GOLD = $(FORMAL_BUILD)/gold
FORMAL_GATE = $(FORMAL_BUILD)/gate
FORMAL_STUBS = $(FORMAL_BUILD)/stubs

.PHONY: formal formal-broken formal-counters formal-window formal-top

# Each proof runs its base case and induction side by side, so make -j2
# takes four threads.
formal: formal-counters formal-window formal-top

# release 1.4's modules take a gold_ prefix, so that both versions elaborate
# in one design. A module name that is left without the prefix would bind
# the gold copy to the changed module, so the copy is searched for one.
$(FORMAL_GOLD)/copied: $(FORMAL_GOLD_SRC)/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	@names=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $(FORMAL_GOLD_SRC)/rtl/*.v | paste -sd'|'); \
	test -n "$$names" || { echo "formal: no modules in $(FORMAL_GOLD_SRC)/rtl"; exit 1; }; \
	for file in $(FORMAL_GOLD_SRC)/rtl/*.v; do \
	    sed -E "s/^(\s*)(module\s+)?($$names)\b/\1\2gold_\3/" $$file > $(@D)/$$(basename $$file) || exit 1; \
	done; \
	if grep -n -E "^\s*(module\s+)?($$names)\b" $(@D)/*.v; then echo "formal: unprefixed modules in $(@D)"; exit 1; fi
	@touch $@

$(FORMAL_GATE)/copied: $(FORMAL_GATE_SRC)/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(FORMAL_GATE_SRC)/rtl/*.v $(@D)/
	@touch $@

# $(1): run, $(2): proof, $(3): folder of the changed sources, $(4): task
define formal_run
	@rm -rf $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).log
	@start=$$(date +%s); \
	FORMAL_SOURCES=$(CURDIR)/$(FORMAL_SOURCES_DIR) FORMAL_GOLD=$(CURDIR)/$(FORMAL_GOLD) FORMAL_GATE=$(CURDIR)/$(3) \
	FORMAL_STUBS=$(CURDIR)/$(FORMAL_STUBS) TMPDIR=/tmp \
	    timeout $(FORMAL_TIMEOUT) sby -d $(FORMAL_BUILD)/$(1) formal/$(2).sby $(4) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	echo "$(1): sby exit $$? after $$(( $$(date +%s) - start )) s" | tee -a $(FORMAL_BUILD)/$(1).log
	@grep -E 'summary: (engine|success|  failed)|DONE' $(FORMAL_BUILD)/$(1).log | sed 's/^SBY [0-9:]* //'
endef

define formal_prove
	$(call formal_run,$(1),$(2),$(3),prove)
	@grep -q '^$(1): sby exit 0 ' $(FORMAL_BUILD)/$(1).log && grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$(1).log \
	    || { grep -E 'Assert failed|ERROR' $(FORMAL_BUILD)/$(1).log | head -20; echo "$(1): not proved"; exit 1; }

endef

# A broken copy must give a trace from reset to an output that differs. The
# trace holds the resets at its start, so it is also a counterexample of
# the proof, which does not.
define formal_refute
	$(call formal_run,$(1),$(2),$(3),trace)
	@grep -q '^$(1): sby exit 2 ' $(FORMAL_BUILD)/$(1).log && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/$(1).log \
	    && test -s $(FORMAL_BUILD)/$(1)/engine_0/trace.yw \
	    || { echo "$(1): the broken copy was not refuted"; exit 1; }
	@yosys-witness display $(FORMAL_BUILD)/$(1)/engine_0/trace.yw | tclsh formal/trace_changes.tcl > $(FORMAL_BUILD)/$(1)/trace.txt
	@head -$(FORMAL_TRACE_LINES) $(FORMAL_BUILD)/$(1)/trace.txt

endef

formal-counters: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied
	$(call formal_prove,config_node,config_node,$(FORMAL_GATE))

formal-window: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied
	$(call formal_prove,stream_window,stream_window,$(FORMAL_GATE))

# The top's proof keeps the register node and the reset synchronizers, and
# takes every other unit as an empty module, which is only sound where the
# unit's RTL is release 1.4's or has its own proof.
FORMAL_BOXES = ring_segment tile_control stream_window activation_banks decode_lane mac_lane scale_fifo drain result_stream
FORMAL_PROVED = stream_window activation_banks decode_lane mac_lane

$(FORMAL_STUBS)/copied: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied
	@rm -rf $(@D) && mkdir -p $(@D)
	@for unit in $(filter-out $(FORMAL_PROVED),$(FORMAL_BOXES)); do \
	    cmp -s $(FORMAL_GOLD_SRC)/rtl/$$unit.v $(FORMAL_GATE_SRC)/rtl/$$unit.v \
	        || { echo "formal: $$unit.v changed and has no proof of its own"; exit 1; }; \
	done
	@for unit in $(FORMAL_BOXES); do \
	    sed -n "/^module gold_$$unit\b/,/^);/p" $(FORMAL_GOLD)/$$unit.v | grep -q '^);' \
	        || { echo "formal: no header for gold_$$unit"; exit 1; }; \
	    sed -n "/^module gold_$$unit\b/,/^);/p" $(FORMAL_GOLD)/$$unit.v >> $(@D)/gold_units.v; \
	    printf '\nendmodule\n\n' >> $(@D)/gold_units.v; \
	    sed -n "/^module $$unit\b/,/^);/p" $(FORMAL_GATE)/$$unit.v | grep -q '^);' \
	        || { echo "formal: no header for $$unit"; exit 1; }; \
	    sed -n "/^module $$unit\b/,/^);/p" $(FORMAL_GATE)/$$unit.v >> $(@D)/units.v; \
	    printf '\nendmodule\n\n' >> $(@D)/units.v; \
	done
	@touch $@

formal-top: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied $(FORMAL_STUBS)/copied
	$(call formal_prove,gemv_engine,gemv_engine,$(FORMAL_GATE))

# broken copies: a counter gate without apply_clear, the states gate without
# take_state, and the register node counting the bank stall as a scale stall
$(FORMAL_BUILD)/broken_%/copied: $(FORMAL_GATE)/copied
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(FORMAL_GATE)/*.v $(@D)/

$(FORMAL_BUILD)/broken_counters/config_node.v: $(FORMAL_BUILD)/broken_counters/copied
	@sed -i 's/\.en(~core_rst_n | apply_clear | events\[i\])/.en(~core_rst_n | events[i])/' $@
	@! cmp -s $@ $(FORMAL_GATE)/config_node.v || { echo "formal: $@ is not broken"; exit 1; }

$(FORMAL_BUILD)/broken_window/stream_window.v: $(FORMAL_BUILD)/broken_window/copied
	@sed -i "s/\.en(take_state)/.en(1'b0)/" $@
	@! cmp -s $@ $(FORMAL_GATE)/stream_window.v || { echo "formal: $@ is not broken"; exit 1; }

$(FORMAL_BUILD)/broken_top/gemv_engine.v: $(FORMAL_BUILD)/broken_top/copied
	@sed -i '/^  ) u_config (/,/^  );/s/\.ev_stall_scale(ev_stall_scale)/.ev_stall_scale(ev_stall_bank)/' $@
	@! cmp -s $@ $(FORMAL_GATE)/gemv_engine.v || { echo "formal: $@ is not broken"; exit 1; }

FORMAL_BROKEN = $(FORMAL_BUILD)/broken_counters/config_node.v $(FORMAL_BUILD)/broken_window/stream_window.v \
    $(FORMAL_BUILD)/broken_top/gemv_engine.v

formal-broken: $(FORMAL_GOLD)/copied $(FORMAL_STUBS)/copied $(FORMAL_BROKEN)
	$(call formal_refute,config_node_broken,config_node,$(FORMAL_BUILD)/broken_counters)
	$(call formal_refute,stream_window_broken,stream_window,$(FORMAL_BUILD)/broken_window)
	$(call formal_refute,gemv_engine_broken,gemv_engine,$(FORMAL_BUILD)/broken_top)

.PHONY: formal-banks formal-lanes formal-mac formal-broken-units

formal: formal-banks formal-lanes formal-mac

# the macros are boxes in these proofs, tied at their pins in the miters
formal-banks: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied $(FORMAL_INPUTS)
	$(call formal_prove,activation_banks,activation_banks,$(FORMAL_GATE))

formal-lanes: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied $(FORMAL_INPUTS)
	$(call formal_prove,decode_lane,decode_lane,$(FORMAL_GATE))

formal-mac: $(FORMAL_GOLD)/copied $(FORMAL_GATE)/copied $(FORMAL_INPUTS)
	$(call formal_prove,mac_lane,mac_lane,$(FORMAL_GATE))

# broken copies: the write word's gate opened a cycle late, the second
# state's gate opened by the unregistered load, a group sum's gate without
# product_first_q, and the shadow chain's gate without chain_in
$(FORMAL_BUILD)/broken_banks/activation_banks.v: $(FORMAL_BUILD)/broken_banks/copied
	@sed -i '/u_write_gate (/,/);/s/\.en(accept)/.en(write_q)/' $@
	@! cmp -s $@ $(FORMAL_GATE)/activation_banks.v || { echo "formal: $@ is not broken"; exit 1; }

$(FORMAL_BUILD)/broken_lanes/decode_lane.v: $(FORMAL_BUILD)/broken_lanes/copied
	@sed -i '/u_second_gate (/,/);/s/\.en(load_q | ~rst_n)/.en(load_next | ~rst_n)/' $@
	@! cmp -s $@ $(FORMAL_GATE)/decode_lane.v || { echo "formal: $@ is not broken"; exit 1; }

$(FORMAL_BUILD)/broken_sum/mac_lane.v: $(FORMAL_BUILD)/broken_sum/copied
	@sed -i 's/(product_first_q | (|product_q))/(|product_q)/' $@
	@! cmp -s $@ $(FORMAL_GATE)/mac_lane.v || { echo "formal: $@ is not broken"; exit 1; }

$(FORMAL_BUILD)/broken_shadow/mac_lane.v: $(FORMAL_BUILD)/broken_shadow/copied
	@sed -i 's/ | (|shadow_q) | (|chain_in);/ | (|shadow_q);/' $@
	@! cmp -s $@ $(FORMAL_GATE)/mac_lane.v || { echo "formal: $@ is not broken"; exit 1; }

FORMAL_BROKEN_UNITS = $(FORMAL_BUILD)/broken_banks/activation_banks.v $(FORMAL_BUILD)/broken_lanes/decode_lane.v \
    $(FORMAL_BUILD)/broken_sum/mac_lane.v $(FORMAL_BUILD)/broken_shadow/mac_lane.v

formal-broken-units: $(FORMAL_GOLD)/copied $(FORMAL_BROKEN_UNITS) $(FORMAL_INPUTS)
	$(call formal_refute,activation_banks_broken,activation_banks,$(FORMAL_BUILD)/broken_banks)
	$(call formal_refute,decode_lane_broken,decode_lane,$(FORMAL_BUILD)/broken_lanes)
	$(call formal_refute,mac_lane_broken_sum,mac_lane,$(FORMAL_BUILD)/broken_sum)
	$(call formal_refute,mac_lane_broken_shadow,mac_lane,$(FORMAL_BUILD)/broken_shadow)
