# ===========================================================================
# top.mk  Flow targets of the inanga_voc top
# ===========================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    := $(TOP_ROOT)/build/flow/top
TOP_VIEWS   := $(TOP_WORK)/views
TOP_RESULTS := $(TOP_WORK)/results/asap7/inanga_voc/base
TOP_CONFIG  := $(TOP_ROOT)/flow/top/config.mk
TOP_PLACED_ODB := $(TOP_RESULTS)/3_6_place_repair_timing.odb

# the tile's placed database until its routed one exists
TILE_ODB    ?= $(TOP_ROOT)/build/flow/tile/results/asap7/voc_tile/base/3_place.odb

# Runs are pinned to eight cores so that they repeat.
TOP_CORES   ?= 8
TOP_CPUS    ?= 0-7
TOP_PIN     := taskset -c $(TOP_CPUS)

# DFFHQx4 has no scan twin, so it joins the platform's list here: the
# platform would overwrite a setting in config.mk. The scan flops stay
# usable, so that repair can size the flops that scan_swap.tcl puts in.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  VOC_ROOT=$(TOP_ROOT) TOP_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-synth top-place top-cts top-cts-step top-grt-probe top-route top-route-step top-final-connect top-route-dirty top top-repair top-early tile-early top-signoff top-eco top-eco-signoff top-clean

# ---------------------------------------------------------------------------
# Tile views
# ---------------------------------------------------------------------------

TOP_VIEW_FILES := $(TOP_VIEWS)/voc_tile.lef $(foreach c,slow typical fast,$(TOP_VIEWS)/voc_tile_$(c).lib)

top-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/voc_tile_%.lib: $(TILE_ODB) $(TOP_ROOT)/flow/top/tile_views.tcl $(TOP_ROOT)/constraints/voc_tile.sdc
	mkdir -p $(TOP_VIEWS)
	cd $(TOP_ROOT) && VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) TILE_ODB=$(TILE_ODB) \
	  VOC_ROOT=$(TOP_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_PIN) openroad -no_init -exit -threads $(TOP_CORES) \
	  flow/top/tile_views.tcl > $(TOP_VIEWS)/voc_tile_$*.log 2>&1

$(TOP_VIEWS)/voc_tile.lef: $(TOP_VIEWS)/voc_tile_slow.lib

# ---------------------------------------------------------------------------
# Synthesis and placement
# ---------------------------------------------------------------------------

top-synth: $(TOP_VIEW_FILES)
	$(TOP_ORFS) synth > $(TOP_WORK)/synth.log 2>&1

# The clock tree starts from 3_place.odb, so the repaired placement takes
# its place.
top-place: top-synth
	$(TOP_ORFS) place > $(TOP_WORK)/place.log 2>&1
	$(TOP_ORFS) place_repair_timing > $(TOP_WORK)/repair_timing.log 2>&1
	cp $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_place.odb
	cd $(TOP_ROOT) && VOC_BUMPS_FILE=$(TOP_ROOT)/signoff/inanga_voc.bumps.toml VOC_ROOT=$(TOP_ROOT) \
	  $(TOP_PIN) openroad -no_init -exit -threads $(TOP_CORES) \
	  -db $(TOP_PLACED_ODB) flow/top/bumps.tcl > $(TOP_WORK)/bumps.log 2>&1
	cd $(TOP_ROOT) && TOP_ODB=$(TOP_PLACED_ODB) TOP_VIEWS=$(TOP_VIEWS) VOC_ROOT=$(TOP_ROOT) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(TOP_PIN) openroad -no_init -exit \
	  -threads $(TOP_CORES) flow/top/report_place.tcl > $(TOP_WORK)/report_place.log 2>&1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

TOP_CTS_ODB := $(TOP_RESULTS)/4_cts.odb

# One report a mode and corner, each in a session of its own
top-cts: top-place
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-cts-step

# The tree alone, on the placed top and the views in place
top-cts-step:
	$(TOP_ORFS) do-cts > $(TOP_WORK)/cts.log 2>&1
	for mode in func shift; do for corner in slow fast; do \
	  cd $(TOP_ROOT) && REPORT_MODE=$$mode REPORT_CORNER=$$corner TOP_ODB=$(TOP_CTS_ODB) \
	    TOP_VIEWS=$(TOP_VIEWS) VOC_ROOT=$(TOP_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(TOP_PIN) openroad -no_init -exit -threads $(TOP_CORES) flow/top/report_cts.tcl \
	    > $(TOP_WORK)/report_cts_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done

# Global route and detailed route with the stock steps (their repair
# included), signals up to M8 over the tiles, then fill, final report and
# GDS with the tile's layout merged. top-grt-probe measures the congestion
# of the tree's database alone (flow/top/global_route_dirty.tcl with
# TOP_GRT_PROBE=1); top-route-dirty routes through an overflow to count
# what it costs (top runs 5 to 10, signals up to M7).
TOP_DIRTY = $(TOP_ORFS) TOP_ROUTE_DIRTY=1

top-grt-probe:
	$(TOP_ORFS) TOP_GRT_PROBE=1 run RUN_SCRIPT=$(TOP_ROOT)/flow/top/global_route_dirty.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_probe > $(TOP_WORK)/grt_probe.log 2>&1
	grep -A12 "Final congestion report" $(TOP_WORK)/grt_probe.log || true

top-route: top-cts
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-route-step

# Routing alone, from the tree's database
top-route-step:
	$(TOP_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
	  > $(TOP_WORK)/route.log 2>&1
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_first.odb
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-final-connect

# Open supply pins on the final database joined to VDD and VSS
# (flow/top/final_connect.tcl); the router's own result stays as
# 6_final_pre_connect.odb
top-final-connect:
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_pre_connect.odb
	cd $(TOP_ROOT) && TOP_FINAL_ODB=$(TOP_RESULTS)/6_final.odb $(TOP_PIN) openroad -no_init -exit \
	  -threads $(TOP_CORES) flow/top/final_connect.tcl > $(TOP_WORK)/final_connect.log 2>&1
	grep FLW-0853 $(TOP_WORK)/final_connect.log

top-route-dirty:
	$(TOP_DIRTY) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/global_route_dirty.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt > $(TOP_WORK)/route.log 2>&1
	$(TOP_DIRTY) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
	  >> $(TOP_WORK)/route.log 2>&1

# The repair round on sign-off's parasitics (flow/route_repair.tcl) is part
# of the top's flow: top-route, then top-repair.
top: top-route
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-repair

# Repair rounds with sign-off's parasitics (flow/route_repair.tcl).
# Sign-off extracts and times the routed top (--only, in
# build/signoff/top_repair_rc_N; its verdict is a failure while misses
# remain, so only its parasitics are required). A round then delays the
# register taps that capture setup misses where their launch paths allow
# (section 4 of the script), puts a repeater in a bay of the tile row for
# each sign-off slew pin behind a wire across that row, or sizes up a weak
# driver where the net crosses no bay, or else routes it with twice the
# spacing on M7 and M8 (the minimum width on M7 and twice on M8, see the
# widening rule in the script); a net of a bay repeater, or one that
# already runs 100 um on M7, is widened so in place of a bay (section 5:
# the second round of top run 17 left bay nets 100 um on M3 in the
# middle channel), reroutes the nets of paths
# within the setup margin and of slew pins that run over 40 um on M2 and
# M3 (section 5b), repairs hold and setup on those parasitics, reroutes
# only the nets that it touched, with every other net held as fixed metal
# (REPAIR_HOLD_UNTOUCHED, as the ECO does) and a layer chosen by resistance
# for each (REPAIR_CRITICAL_PERCENT=100), and writes 5_2_route.odb. Further
# sessions check the rules over the block and reroute what a marker names
# (flow/route_unrouted.tcl), since the router does not check a routed net
# against held ones for every rule. Fill, the final report, the GDS and the
# supply joins then run again. The router's database is kept as
# 5_2_route_first.odb; the first round starts from it, each later round from
# the last one's result. Hold is repaired to 12 ps: on top run 17's first
# round, repaired to 5 ps on the tile's views, the flat analysis read hold
# 6 to 7 ps lower on the paths from the tiles' pins (beats -2.0 ps at FF,
# request to grant -1.2 ps at SS). The general slew repair (repair_design) stays out:
# its one run put long wires' buffers over the tiles, legalization moved
# them into the spine, and setup went to -341.6 ps (top run 15,
# runs/top_route_4.rst). A delayed leaf's latest register stays at or
# before 600 ps at SS: the earliest register of the block, a top register,
# arrives at 512.9 ps flat (top run 17), so the flat spread keeps 100 ps.
TOP_REPAIR_RC := $(TOP_ROOT)/build/signoff/top_repair_rc
SIGNOFF_CORES ?= $(TOP_CORES)
# Rounds: the first starts from the router's database (5_2_route_first.odb),
# each later one from the last round's (copied to 5_2_route_round_N.odb),
# each on sign-off's extraction of the last GDS (TOP_REPAIR_RC_N).
# TOP_REPAIR_TOML names the sign-off configuration whose [files] are the
# work folder's (signoff/inanga_voc.toml for build/flow/top).
# Six rounds: the third (TOP_REPAIR_R3_ENV below) closed top run 17 and
# the flat core skew; the fourth (TOP_REPAIR_R4_ENV) takes up a slew pin
# that the third left behind a logic gate, the fifth the tiles' input pins
# over the cells' slew limit, the sixth (TOP_REPAIR_R6_ENV) the top's
# earliest clock taps for the flat core skew.
TOP_REPAIR_ROUNDS ?= 6
TOP_REPAIR_FIRST  ?= 1
TOP_REPAIR_TOML   ?= signoff/inanga_voc.toml
# A sign-off run of the first round's input (its whole run, say) that the
# first round reads instead of running its own extraction
TOP_REPAIR_RC_FROM ?=
# make signoff (scripts/signoff_all.sh) runs one round a stage and gives
# each the key of the stage before it: a round that runs again (after a
# stopped session, or a change to its own scripts) then keeps its input
# database (5_2_route_round_N.odb) and its sign-off extraction when they
# carry that key, since 5_2_route.odb and 6_final.odb may by then be a
# later round's. Empty: each round copies and extracts anew.
TOP_REPAIR_INPUT_KEY ?=
# The key of the round itself (scripts/signoff_all.sh): after the round's
# repair and after each of its sessions that leaves work for the next, its
# database and net lists are copied to round_N.resume with the number of
# the last finished session. A round that runs again under the same key
# (a stopped session) takes them back and goes on with the next session,
# instead of repairing and routing again: one round of release run 2 took
# more than two hours of sessions. Sessions are separate processes that
# read only these files, so the result is the one an unbroken round gives.
# Empty: no copies, and each round starts from its repair.
TOP_REPAIR_ROUND_KEY ?=
TOP_RESUME_FILES = 5_2_route.odb 5_2_route.routed 5_2_route.routed.last 5_2_route.routed.keepout \
                   5_2_route.routed.spots 5_2_route.upper
TOP_REPAIR_ENV = REPAIR_IN_SDC=5_1_grt.sdc REPAIR_OUT=5_2_route.odb \
                 REPAIR_SDC=$(TOP_ROOT)/constraints/inanga_voc_flow.sdc \
                 REPAIR_CLOCK_SLEW_PS=57 REPAIR_HOLD_MARGIN=12 REPAIR_SETUP_MARGIN=8 \
                 REPAIR_TAP_PREFIX=register_clock_tap_ REPAIR_TAP_LATEST_PS=600 \
                 REPAIR_BAY_BUFFER=BUFx12f_ASAP7_75t_R REPAIR_BAY_DETOUR=150 REPAIR_WIDE_LAYERS=M7:M8 REPAIR_WIDE_WIDTHS=M7x1,M8x2 \
                 REPAIR_LOW_LAYER_UM=40 \
                 REPAIR_HOLD_UNTOUCHED=1 REPAIR_GRT_SETUP=$(TOP_ROOT)/flow/route_repeated.tcl REPAIR_GRT_LAYERS=$(TOP_ROOT)/flow/top/layer_rc.tcl \
                 REPAIR_DRT_SETUP=$(TOP_ROOT)/flow/top/route_layers.tcl \
                 REPAIR_ROUTE_HELD=$(TOP_ROOT)/flow/route_held.tcl \
                 REPAIR_ROUTED_LIST=$(TOP_RESULTS)/5_2_route.routed REPAIR_CRITICAL_PERCENT=100
# The third round (on the second round's sign-off) changes little on
# purpose: each of the first two rerouted 1,183 to 6,109 nets (hold
# buffers, the setup repair's resizing and their neighbours), and the worst
# beat bit moved each time (-12.3, then -0.8 ps at SS). It keeps setup to
# the tap delays (REPAIR_SETUP_REPAIR=0), repairs hold only below 6 ps,
# lets a delayed leaf reach 605 ps (flat, the top's latest register is
# 24.7 ps before the tiles' latest after the second round), lifts the
# clock leaves within 10 ps of the block's earliest register (section 4b:
# the flat core skew was 101.6 ps at SS, the sampler's registers the
# earliest), and routes its widened nets and the nets of paths within
# the setup margin on M5 and up in global routing (REPAIR_UPPER_LIST), as
# it does every rerouted net that ran 50 um or more on M5 to M7 (its
# first attempt, build/flow/top_g, put three 205 um beat nets that it
# rerouted only as neighbours on M3: setup -53.5 ps). A delay buffer
# counts 18 ps of hold (a BUFx4f of the tap chains takes 8.8 to 11.2 ps at
# FF and 15.5 to 17.5 ps at SS once extracted; that attempt's buffer in
# front of a spine leaf, placed some way off, took 21.7 ps at FF and hold
# read -0.2 ps at FF), and the early leaves are lifted at their tap, so
# that only paths from outside the tap lose hold.
TOP_REPAIR_R3_ENV = REPAIR_SETUP_REPAIR=0 REPAIR_HOLD_MARGIN=6 REPAIR_TAP_LATEST_PS=605 \
                    REPAIR_EARLY_LIFT_PS=10 REPAIR_UPPER_LOW=1 REPAIR_KEEP_UPPER_UM=50 REPAIR_TAP_HOLD_STEP_PS=18 REPAIR_EARLY_AT_TAP=1 \
                    REPAIR_UPPER_LIST=$(TOP_RESULTS)/5_2_route.upper
# The fourth round (flow/top/slew_driver.tcl in place of the round's
# script) puts a repeater beside each logic gate that drives a slew pin
# of the third round's sign-off, and changes nothing else: after the third
# round of release run 2, the arbiter's AND5x1 drove the grant wire to
# tile 7, widened by that round, at 420.5 ps of slew (347.2 ps before it).
# Its sessions keep the third round's upper-layer settings.
TOP_REPAIR_R4_ENV = REPAIR_KEEP_UPPER_UM=50 REPAIR_UPPER_LIST=$(TOP_RESULTS)/5_2_route.upper
# The fifth round (the same script) takes up the tiles' input pins over
# 320 ps at SS, the limit of the cells' own pins, which sign-off does not
# judge at a hardened block's pins: after the fourth round of release run
# 2, 123 of 808 read over it (up to 949 ps on the scan inputs from the
# ports' BUFx3 buffers), and flat timing missed setup by 55.0 ps at SS on
# the scan path from scan_in[47] into u_tile5.
TOP_REPAIR_R5_ENV = REPAIR_TILE_PIN_SLEW_PS=320 $(TOP_REPAIR_R4_ENV)
# The sixth round (flow/route_repair.tcl, the third round's settings) lifts
# the top's earliest clock taps again for the flat core skew: after the
# fourth round of release run 2 the tiles' registers were clocked 533.3
# to 617.4 ps at SS and the top's from 513.7 ps (103.7 ps, limit 100),
# the earliest on the taps north_2 (the scheduler's lane registers, 513.7
# to 517.4 ps) and north_1 (the sampler's, 518.9 to 524.3 ps; lifted once
# by the third round), the next tap north_3 from 526.2 ps. The lift bar of
# the third round (10 ps after the earliest register) takes both taps and
# leaves north_3. The worst hold at FF into either tap from outside it
# was 25.3 and 29.6 ps on sign-off's parasitics, on scan hops between the
# two taps, which a lift of both leaves as they are; a delay buffer counts
# 14 ps of hold here (the tap chains' BUFx4f took 8.8 to 11.2 ps at FF
# once extracted), where 18 ps would leave north_2 7.3 ps, a hair above
# the 6 ps margin.
TOP_REPAIR_R6_ENV = $(TOP_REPAIR_R3_ENV) REPAIR_TAP_HOLD_STEP_PS=14
TOP_LOGS = $(TOP_WORK)/logs/asap7/inanga_voc/base
# Sessions of held routing and rule check after each round's own
# (flow/route_unrouted.tcl): each routes what the last one left without
# wires, or checks the rules over the block and unroutes the nets of each
# marker that names a net that the round routed. make fails if the check
# is not clean by the last session: the second round of top run 17 was
# clean at its 25th session, the ECO on its result at its 36th. The first
# round of release run 2 rerouted 4,801 nets, and its checks at sessions 2,
# 6, 12 and 16 named 301, 114, 95 and 55 markers between a rerouted net and
# another, four or five sessions apart: at that pace it needs more than 40.
# Its check at session 44 still named 8 such markers (17, 12 and 8 at
# sessions 40, 42 and 44), after sessions 34 to 38 had repeated one
# violation, so it gets up to 80.
TOP_ROUTE_SESSIONS ?= 80
# The first session's number, to go on after a stage that ran out of
# sessions (its logs are kept)
TOP_SESSION_FIRST ?= 1

# The sessions alone, on a REPAIR_OUT that a held routing wrote with its
# REPAIR_ROUTED_LIST (TOP_SESSION_LOG: the log names' stem)
TOP_SESSION_LOG ?= 5_2_route_sessions
# Settings of the round whose sessions these are (the third round's:
# TOP_SESSION_EXTRA='$(TOP_REPAIR_R3_ENV)')
TOP_SESSION_EXTRA ?=
.PHONY: top-route-sessions
top-route-sessions:
	test -s $(TOP_RESULTS)/5_2_route.routed
	for session in $$(seq $(TOP_SESSION_FIRST) $(TOP_ROUTE_SESSIONS)); do \
	  log=$(TOP_SESSION_LOG)_$$session; \
	  env $(TOP_REPAIR_ENV) $(TOP_SESSION_EXTRA) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/route_unrouted.tcl \
	    RUN_LOG_NAME_STEM=$$log >> $(TOP_WORK)/route_repair.log 2>&1 || exit 1; \
	  grep -q FLW-0989 $(TOP_LOGS)/$$log.log && break; \
	  grep -qE 'FLW-09(50|57)' $(TOP_LOGS)/$$log.log || exit 1; \
	done; grep -q FLW-0989 $(TOP_LOGS)/$$log.log

# Fill, the final report, the GDS and the supply joins after a round whose
# sessions were run on their own (top-route-sessions)
.PHONY: top-repair-finish
top-repair-finish:
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds >> $(TOP_WORK)/route_repair.log 2>&1
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-final-connect

.PHONY: top-repair
top-repair:
	test -f $(TOP_RESULTS)/5_2_route_first.odb
	for round in $$(seq $(TOP_REPAIR_FIRST) $(TOP_REPAIR_ROUNDS)); do \
	  input=5_2_route_first.odb; key="$(TOP_REPAIR_INPUT_KEY)"; \
	  if [ $$round != 1 ]; then input=5_2_route_round_$$round.odb; \
	    if [ -n "$$key" ] && [ -s $(TOP_RESULTS)/$$input ] && [ "$$(cat $(TOP_RESULTS)/$$input.key 2> /dev/null)" = "$$key" ]; then \
	      echo "round $$round: kept input $$input"; else \
	    cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/$$input || exit 1; \
	    if [ -n "$$key" ]; then echo "$$key" > $(TOP_RESULTS)/$$input.key; fi; fi; fi; \
	  rc=$(TOP_REPAIR_RC)_$$round; \
	  if [ -n "$(TOP_REPAIR_RC_FROM)" ] && [ $$round = $(TOP_REPAIR_FIRST) ]; then rc=$(TOP_REPAIR_RC_FROM); \
	    test -s $$rc/parasitics/SS.spef || exit 1; \
	  elif [ -n "$$key" ] && [ -s $$rc/parasitics/SS.spef ] && [ "$$(cat $$rc.key 2> /dev/null)" = "$$key" ]; then \
	    echo "round $$round: kept extraction $$rc"; else \
	  rm -f $$rc.key; \
	  ( cd $(TOP_ROOT) && $(TOP_PIN) signoff run $(TOP_REPAIR_TOML) --only parasitics,slack,clocks,electrical \
	    -j $(SIGNOFF_CORES) --out $$rc ) > $$rc.log 2>&1 || test -s $$rc/parasitics/SS.spef || exit 1; \
	  if [ -n "$$key" ]; then echo "$$key" > $$rc.key; fi; fi; \
	  log=5_2_route_repair_r$$round; \
	  extra=""; if [ $$round = 3 ]; then extra="$(TOP_REPAIR_R3_ENV)"; fi; \
	  script=$(TOP_ROOT)/flow/route_repair.tcl; \
	  if [ $$round = 4 ]; then extra="$(TOP_REPAIR_R4_ENV)"; script=$(TOP_ROOT)/flow/top/slew_driver.tcl; fi; \
	  if [ $$round = 5 ]; then extra="$(TOP_REPAIR_R5_ENV)"; script=$(TOP_ROOT)/flow/top/slew_driver.tcl; fi; \
	  if [ $$round = 6 ]; then extra="$(TOP_REPAIR_R6_ENV)"; fi; \
	  resume=$(TOP_RESULTS)/round_$$round.resume; rkey="$(TOP_REPAIR_ROUND_KEY)"; first=1; \
	  if [ -n "$$rkey" ] && [ "$$(cat $$resume/key 2> /dev/null)" = "$$rkey" ] && [ -s $$resume/session ]; then \
	    done_session=$$(cat $$resume/session); first=$$((done_session + 1)); \
	    if [ $$done_session != 0 ]; then log=5_2_route_repair_r$${round}_$$done_session; fi; \
	    grep -qE 'FLW-09(50|57)' $(TOP_LOGS)/$$log.log || exit 1; \
	    for f in $(TOP_RESUME_FILES); do rm -f $(TOP_RESULTS)/$$f; \
	      if [ -e $$resume/$$f ]; then cp $$resume/$$f $(TOP_RESULTS)/$$f || exit 1; fi; done; \
	    echo "round $$round: kept repair and sessions to $$done_session ($$resume), on with session $$first"; \
	  else \
	    rm -rf $$resume; \
	    env $(TOP_REPAIR_ENV) $$extra REPAIR_IN=$$input REPAIR_SIGNOFF_DIR=$$rc $(TOP_ORFS) run \
	      RUN_SCRIPT=$$script RUN_LOG_NAME_STEM=$$log \
	      >> $(TOP_WORK)/route_repair.log 2>&1 || exit 1; \
	  fi; \
	  for session in $$(seq $$first $(TOP_ROUTE_SESSIONS)); do \
	    grep -q FLW-0989 $(TOP_LOGS)/$$log.log && break; \
	    grep -qE 'FLW-09(50|57)' $(TOP_LOGS)/$$log.log || exit 1; \
	    if [ -n "$$rkey" ]; then rm -rf $$resume && mkdir -p $$resume || exit 1; \
	      for f in $(TOP_RESUME_FILES); do if [ -e $(TOP_RESULTS)/$$f ]; then cp $(TOP_RESULTS)/$$f $$resume/ || exit 1; fi; done; \
	      echo $$((session - 1)) > $$resume/session; echo "$$rkey" > $$resume/key; fi; \
	    log=5_2_route_repair_r$${round}_$$session; \
	    env $(TOP_REPAIR_ENV) $$extra $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/route_unrouted.tcl \
	      RUN_LOG_NAME_STEM=$$log >> $(TOP_WORK)/route_repair.log 2>&1 || exit 1; \
	  done; grep -q FLW-0989 $(TOP_LOGS)/$$log.log || exit 1; \
	  $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds >> $(TOP_WORK)/route_repair.log 2>&1 || exit 1; \
	  $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-final-connect TOP_WORK=$(TOP_WORK) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------------

# Without a placed top (as in CI) the early run reads a synthesis of the
# top with voc_tile as a black box.
TOP_EARLY_NETLIST := $(TOP_WORK)/early/inanga_voc_blackbox.v

$(TOP_EARLY_NETLIST): $(TOP_ROOT)/flow/top/early_synth.tcl $(wildcard $(TOP_ROOT)/rtl/*/*.sv)
	mkdir -p $(dir $@)
	cd $(TOP_ROOT) && VOC_ROOT=$(TOP_ROOT) FLOW_HOME=$(FLOW_HOME) EARLY_NETLIST=$@ \
	  $(TOP_PIN) yosys -c flow/top/early_synth.tcl > $(TOP_WORK)/early/early_synth.log 2>&1

ifneq ($(wildcard $(TOP_PLACED_ODB)),)
top-early:
	cd $(TOP_ROOT) && signoff run signoff/inanga_voc.toml --early $(TOP_PLACED_ODB)
else
top-early: $(TOP_EARLY_NETLIST)
	cd $(TOP_ROOT) && signoff run signoff/inanga_voc.toml --early $(TOP_EARLY_NETLIST)
endif

tile-early:
	cd $(TOP_ROOT) && signoff run signoff/voc_tile.toml --early $(TILE_ODB)

top-signoff:
	cd $(TOP_ROOT) && signoff run signoff/inanga_voc.toml

# ---------------------------------------------------------------------------
# Functional ECO
# ---------------------------------------------------------------------------

# The ECO works in a folder of its own on a copy of the base top's routed
# database, so the base results stay as they are. Its RTL is the patched
# copy that make eco-rtl writes to ECO_DIR, synthesized with the top's
# settings (1_2_yosys.v, the ECO's files.synth). The tile's abstract,
# views and GDS are copied from the base's into TOP_ECO_VIEWS, and the
# ECO's flow and sign-off read only these copies; top-eco-frozen-tiles
# compares them with the base's.
TOP_ECO_WORK    := $(TOP_ROOT)/build/flow/top_eco
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/inanga_voc/eco
TOP_ECO_VIEWS   := $(TOP_ECO_WORK)/views
TOP_ECO_RTL      = $(or $(ECO_DIR),$(TOP_ROOT)/build/eco)/rtl
TOP_TILE_GDS    := $(TOP_ROOT)/build/flow/tile/results/asap7/voc_tile/base/6_final.gds

# config.mk's file list, taken from the ECO's copy of rtl/
TOP_ECO_VERILOG = $(TOP_ECO_RTL)/common/voc_pkg.sv \
  $(patsubst $(TOP_ROOT)/rtl/%,$(TOP_ECO_RTL)/%,$(filter-out %/voc_pkg.sv %/voc_sram_r.sv \
    %/voc_sram_v.sv %/voc_sram_w.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)))) \
  $(patsubst rtl/%,$(TOP_ECO_RTL)/%,$(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(TOP_ROOT)/rtl/top/files.f))

# The ECO runs on six cores of its own (8 to 13), so that it can run beside
# the base top's sign-off on cores 0 to 7; its detailed route repeats at
# that thread count.
TOP_ECO_CORES ?= 6
TOP_ECO_CPUS  ?= 8-13
TOP_ECO_PIN   := taskset -c $(TOP_ECO_CPUS)
TOP_ECO_ORFS = $(TOP_ECO_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_WORK) FLOW_VARIANT=eco \
  VOC_ROOT=$(TOP_ROOT) TOP_VIEWS=$(TOP_ECO_VIEWS) ADDITIONAL_GDS=$(TOP_ECO_VIEWS)/voc_tile.gds \
  NUM_CORES=$(TOP_ECO_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_ECO_TILE_FILES := voc_tile.lef voc_tile_slow.lib voc_tile_typical.lib voc_tile_fast.lib

.PHONY: top-eco-synth top-eco-frozen-tiles top-eco-frozen-tiles-selftest

# The ECO's RTL synthesized with the flow's synthesis settings
top-eco-synth:
	$(MAKE) --no-print-directory -C $(TOP_ROOT) eco-rtl
	mkdir -p $(TOP_ECO_VIEWS)
	cp $(addprefix $(TOP_VIEWS)/,$(TOP_ECO_TILE_FILES)) $(TOP_ECO_VIEWS)/
	cp $(TOP_TILE_GDS) $(TOP_ECO_VIEWS)/voc_tile.gds
	$(TOP_ECO_ORFS) VERILOG_FILES="$(TOP_ECO_VERILOG)" do-yosys-canonicalize do-yosys \
	  > $(TOP_ECO_WORK)/synth.log 2>&1

# The script on the copy (flow/top/eco.tcl), the loop's slack on the flow's
# extraction before and after (flow/top/eco_loop.tcl), then fill, final
# report, GDS with the tile's layout merged and the supply joins, as the
# base top's route step does. The record is in
# $(TOP_ECO_WORK)/reports/asap7/inanga_voc/eco/5_2_eco.rpt.
# With TOP_ECO_KEY (the stage's key, scripts/signoff_all.sh) the sessions
# keep copies of their inputs as a repair round's do (TOP_REPAIR_ROUND_KEY):
# a stage that runs again under the same key goes on with the next session
# instead of running the script again.
TOP_ECO_KEY    ?=
TOP_ECO_RESUME  = $(TOP_ECO_RESULTS)/eco.resume
top-eco: top-eco-synth
	test -f $(TOP_RESULTS)/6_final.odb
	if [ -n "$(TOP_ECO_KEY)" ] && [ "$$(cat $(TOP_ECO_RESUME)/key 2> /dev/null)" = "$(TOP_ECO_KEY)" ] \
	     && [ -s $(TOP_ECO_RESUME)/session ] && [ -s $(TOP_ECO_RESULTS)/6_base.odb ]; then \
	  done_session=$$(cat $(TOP_ECO_RESUME)/session); \
	  for f in $(TOP_RESUME_FILES); do rm -f $(TOP_ECO_RESULTS)/$$f; \
	    if [ -e $(TOP_ECO_RESUME)/$$f ]; then cp $(TOP_ECO_RESUME)/$$f $(TOP_ECO_RESULTS)/$$f || exit 1; fi; done; \
	  echo "top-eco: kept the script's result and sessions to $$done_session, on with session $$((done_session + 1))"; \
	  $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-eco-route-sessions TOP_SESSION_FIRST=$$((done_session + 1)) || exit 1; \
	else \
	  rm -rf $(TOP_ECO_RESUME); \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_base.odb || exit 1; \
	  $(TOP_ECO_ROUTE_ENV) $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	    > $(TOP_ECO_WORK)/eco.log 2>&1 || exit 1; \
	  $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-eco-route-sessions || exit 1; \
	fi
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-eco-finish

# What follows the ECO's routing sessions, also on its own after sessions
# that were resumed (TOP_SESSION_FIRST)
.PHONY: top-eco-finish
top-eco-finish:
	grep -l FLW-0989 $(TOP_ECO_LOGS)/5_2_eco_route_*.log
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_loop.tcl RUN_LOG_NAME_STEM=5_2_eco_loop_base \
	  ECO_LOOP_ODB=6_base.odb ECO_LOOP_LABEL=base >> $(TOP_ECO_WORK)/eco.log 2>&1
	$(TOP_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds >> $(TOP_ECO_WORK)/eco.log 2>&1
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final_pre_connect.odb
	cd $(TOP_ROOT) && TOP_FINAL_ODB=$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_PIN) openroad -no_init -exit \
	  -threads $(TOP_ECO_CORES) flow/top/final_connect.tcl > $(TOP_ECO_WORK)/final_connect.log 2>&1
	grep FLW-0853 $(TOP_ECO_WORK)/final_connect.log
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_loop.tcl RUN_LOG_NAME_STEM=5_2_eco_loop_final \
	  ECO_LOOP_ODB=6_final.odb ECO_LOOP_LABEL=ECO >> $(TOP_ECO_WORK)/eco.log 2>&1
	$(MAKE) --no-print-directory -C $(TOP_ROOT) top-eco-frozen-tiles
	cat $(TOP_ECO_WORK)/reports/asap7/inanga_voc/eco/5_2_eco.rpt | sed -n '1,14p;/^loop/p'

# Rule check of the ECO's routing and held routing of what it names, one a
# session (flow/route_unrouted.tcl), as after the base's repair round
TOP_ECO_ROUTE_ENV = REPAIR_OUT=5_2_route.odb REPAIR_IN_SDC=5_1_grt.sdc \
  REPAIR_ROUTE_HELD=$(TOP_ROOT)/flow/route_held.tcl REPAIR_ROUTED_LIST=$(TOP_ECO_RESULTS)/5_2_route.routed \
  REPAIR_GRT_SETUP=$(TOP_ROOT)/flow/route_repeated.tcl REPAIR_GRT_LAYERS=$(TOP_ROOT)/flow/top/layer_rc.tcl REPAIR_DRT_SETUP=$(TOP_ROOT)/flow/top/eco_route_layers.tcl \
  REPAIR_CRITICAL_PERCENT=100 REPAIR_UPPER_LIST=$(TOP_ECO_RESULTS)/5_2_route.upper REPAIR_KEEP_UPPER_UM=50
TOP_ECO_LOGS = $(TOP_ECO_WORK)/logs/asap7/inanga_voc/eco
.PHONY: top-eco-route-sessions
top-eco-route-sessions:
	test -s $(TOP_ECO_RESULTS)/5_2_route.routed
	for session in $$(seq $(TOP_SESSION_FIRST) $(TOP_ROUTE_SESSIONS)); do \
	  log=5_2_eco_route_$$session; \
	  if [ -n "$(TOP_ECO_KEY)" ]; then rm -rf $(TOP_ECO_RESUME) && mkdir -p $(TOP_ECO_RESUME) || exit 1; \
	    for f in $(TOP_RESUME_FILES); do if [ -e $(TOP_ECO_RESULTS)/$$f ]; then cp $(TOP_ECO_RESULTS)/$$f $(TOP_ECO_RESUME)/ || exit 1; fi; done; \
	    echo $$((session - 1)) > $(TOP_ECO_RESUME)/session; echo "$(TOP_ECO_KEY)" > $(TOP_ECO_RESUME)/key; fi; \
	  $(TOP_ECO_ROUTE_ENV) $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/route_unrouted.tcl \
	    RUN_LOG_NAME_STEM=$$log >> $(TOP_ECO_WORK)/eco.log 2>&1 || exit 1; \
	  grep -q FLW-0989 $(TOP_ECO_LOGS)/$$log.log && break; \
	  grep -qE 'FLW-09(50|57)' $(TOP_ECO_LOGS)/$$log.log || exit 1; \
	done; grep -q FLW-0989 $(TOP_ECO_LOGS)/$$log.log

# The tile's abstract, views and GDS in the ECO revision against the base's
top-eco-frozen-tiles:
	cd $(TOP_ROOT) && scripts/eco_frozen_tiles.sh $(TOP_VIEWS) $(TOP_TILE_GDS) $(TOP_ECO_VIEWS) \
	  $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def

top-eco-frozen-tiles-selftest:
	cd $(TOP_ROOT) && scripts/eco_frozen_tiles_selftest.sh

top-eco-signoff:
	cd $(TOP_ROOT) && ECO_DIR=$(or $(ECO_DIR),build/eco) signoff run signoff/inanga_voc_eco.toml

# ---------------------------------------------------------------------------
# Block views
# ---------------------------------------------------------------------------

# The abstract and the Liberty views of each revision's routed top, from
# its database, sign-off's parasitics of each corner and the tile's views
# that its flow read (scripts/block_views.tcl, one corner a session). A
# missing database or parasitics file stops the rule. The script sits
# outside flow/top, so that it is not part of the routed top's stage key.
BLOCK_VIEWS        := $(TOP_WORK)/block_views
BLOCK_ODB          ?= $(TOP_RESULTS)/6_final.odb
BLOCK_SIGNOFF      ?= $(TOP_ROOT)/build/signoff/inanga_voc
BLOCK_ECO_VIEWS    := $(TOP_ECO_WORK)/block_views
BLOCK_ECO_ODB      ?= $(TOP_ECO_RESULTS)/6_final.odb
BLOCK_ECO_SIGNOFF  ?= $(TOP_ROOT)/build/signoff/inanga_voc_eco
BLOCK_SPEFS         = $(foreach c,SS TT FF,$(1)/parasitics/$(c).spef)
BLOCK_INPUTS       := $(TOP_ROOT)/scripts/block_views.tcl $(TOP_ROOT)/constraints/inanga_voc.sdc
BLOCK_VIEW_NAMES   := inanga_voc.lef $(foreach c,slow typical fast,inanga_voc_$(c).lib)

.PHONY: block-views

block-views: $(addprefix $(BLOCK_VIEWS)/,$(BLOCK_VIEW_NAMES)) $(addprefix $(BLOCK_ECO_VIEWS)/,$(BLOCK_VIEW_NAMES))

# The routed tops and their parasitics come from make signoff, not from here
$(sort $(BLOCK_ODB) $(BLOCK_ECO_ODB) $(call BLOCK_SPEFS,$(BLOCK_SIGNOFF)) $(call BLOCK_SPEFS,$(BLOCK_ECO_SIGNOFF))):
	@echo "block-views: $@ is missing" >&2; exit 1

$(BLOCK_VIEWS)/inanga_voc_%.lib: $(BLOCK_ODB) $(call BLOCK_SPEFS,$(BLOCK_SIGNOFF)) $(BLOCK_INPUTS)
	mkdir -p $(@D)
	cd $(TOP_ROOT) && VIEW_CORNER=$* VIEW_DIR=$(@D) BLOCK_ODB=$(BLOCK_ODB) \
	  BLOCK_PARASITICS=$(BLOCK_SIGNOFF)/parasitics BLOCK_TILE_VIEWS=$(TOP_VIEWS) \
	  VOC_ROOT=$(TOP_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_PIN) openroad -no_init -exit -threads $(TOP_CORES) \
	  scripts/block_views.tcl > $(@D)/inanga_voc_$*.log 2>&1

$(BLOCK_ECO_VIEWS)/inanga_voc_%.lib: $(BLOCK_ECO_ODB) $(call BLOCK_SPEFS,$(BLOCK_ECO_SIGNOFF)) $(BLOCK_INPUTS)
	mkdir -p $(@D)
	cd $(TOP_ROOT) && VIEW_CORNER=$* VIEW_DIR=$(@D) BLOCK_ODB=$(BLOCK_ECO_ODB) \
	  BLOCK_PARASITICS=$(BLOCK_ECO_SIGNOFF)/parasitics BLOCK_TILE_VIEWS=$(TOP_ECO_VIEWS) \
	  VOC_ROOT=$(TOP_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_ECO_PIN) openroad -no_init -exit -threads $(TOP_ECO_CORES) \
	  scripts/block_views.tcl > $(@D)/inanga_voc_$*.log 2>&1

$(BLOCK_VIEWS)/inanga_voc.lef: $(BLOCK_VIEWS)/inanga_voc_slow.lib
$(BLOCK_ECO_VIEWS)/inanga_voc.lef: $(BLOCK_ECO_VIEWS)/inanga_voc_slow.lib

top-clean:
	rm -rf $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/results
