# Timer and simulator commands of the project's check scripts (scripts/checks.mk)

CHECK_THREADS := 4
CHECK_TIMER ?= laypnr -exit -no_splash -threads $(CHECK_THREADS)
CHECK_SIMULATOR ?= poppy

# The router names the buffers of its hold repair hold<N>.
HOLD_BUFFER_PATTERN := ^hold[0-9]+$$

# $(1) script, $(2) log, $(3) settings in the environment
define run_check_timer
	@mkdir -p $(dir $(2))
	-$(3) CHECK_THREADS=$(CHECK_THREADS) $(CHECK_TIMER) $(1) > $(2) 2>&1
endef

# Four-state simulation; the kit's cell models run without their specify blocks.
# $(1) files, $(2) top, $(3) defines and plusargs, $(4) log
define run_check_simulation
	@mkdir -p $(dir $(4))
	$(CHECK_SIMULATOR) sim -nospecify --threads $(CHECK_THREADS) --seed 1 $(3) $(1) --top $(2) > $(4) 2>&1 \
	  || { tail -n 20 $(4); exit 1; }
endef
