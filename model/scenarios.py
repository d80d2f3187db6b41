"""The bench runs: clocks, resets, lane and TX records, and APB accesses."""

import cmath
import math
import random
import zlib

import arith
from block import (N_CHAIN, N_GAIN, REG_GAIN, REG_ID, REG_STATUS, REG_WADDR, REG_WDATA0, REG_WDATA1,
                   WEIGHT_ADDRESS_MASK, Access, Block)
from timing import (CORE_PS, DELIVERED_BANK_CLEAR, GRADE, SAFE_MARGIN, Clock, ScheduledClock, constant,
                    set_constant)

SCAN_PS = 10000
SCAN_MODE = 7
CLOCK_INDEX = {"core_clk": 0, "rx_clk0": 1, "rx_clk1": 2, "rx_clk2": 3, "rx_clk3": 4, "tx_clk": 5, "pclk": 6,
               "scan_clk": 7}
LOCKED_FS = 8 * CORE_PS * 1000
PCLK_PS = 10000
PLACE_MARGIN = SAFE_MARGIN + 0.5


def ctrl(c):
    return 0x100 + 0x40 * c


def delay_reg(c):
    return 0x104 + 0x40 * c


def fcw_reg(c, j):
    return 0x108 + 0x40 * c + 4 * j


class Case:
    def __init__(self, name, seed, records, enforce=True, lane_periods=None):
        self.name = name
        self.rng = random.Random(seed)
        self.records = records
        self.enforce = enforce
        self.core_period_ps = CORE_PS
        self.core_t0 = 1000
        self.pclk_period_ps = PCLK_PS
        self.pclk_t0 = 3300
        self.core = Clock("core_clk", CORE_PS * 1000, self.core_t0)
        self.pclk = Clock("pclk", PCLK_PS * 1000, self.pclk_t0)
        self.resets = []
        self.apb = []
        self.end_ns = 0
        self.leak = [None] * N_CHAIN
        self.notes = []
        self.schedules = {}
        self.clock_changes = []

        # first release, with the beat grid placed against the lanes
        core_release = self.core.edge(58) + CORE_PS // 2
        self.k5 = self.core.nth_after(core_release, constant("reset_leave"))
        self.periods = lane_periods or [LOCKED_FS] * N_CHAIN
        self.set_grid(self.k5)

        self.rx_valid = [[0] * records for _ in range(N_CHAIN)]
        self.rx_fixed = [dict() for _ in range(N_CHAIN)]
        self.tx_records = [(0, 0)] * records
        self.rx_records = [[] for _ in range(N_CHAIN)]

        self.reset_at(0, core_release)
        for which in range(1, 7):
            self.reset_at(which, self.quiet(core_release - 8000, which))

    def set_grid(self, k5):
        """Place every lane and TX edge half way between the visibility edges of its decision."""
        self.k5 = k5
        self.rx_clock = []
        for c in range(N_CHAIN):
            pop = self.core.edge(k5 + constant("pop", c))
            target = pop - 6 * CORE_PS
            self.rx_clock.append((self.periods[c], target % (LOCKED_FS // 1000)))
        decision = self.core.edge(k5 + constant("tx_decision"))
        self.tx_clock = (LOCKED_FS, (decision - 6 * CORE_PS) % (LOCKED_FS // 1000))
        self.rx_clocks = [Clock(f"rx{c}", *self.rx_clock[c]) for c in range(N_CHAIN)]
        self.tx = Clock("tx", *self.tx_clock)

    # scan mode

    def scan_window(self, core_last, lane_last, tx_last, scan_edges):
        """Stop every functional clock after the given edges, run scan_clk in scan mode, and restart.

        scan_mode changes only while every clock is low. The lanes and TX
        restart at the distance from their decisions that set_grid gives them.
        """
        def stop_after(clock, k):
            return clock.edge(k) + (clock.edge(k + 1) - clock.edge(k)) * 3 // 4

        stops = {"core_clk": stop_after(self.core, core_last), "tx_clk": stop_after(self.tx, tx_last)}
        for c in range(N_CHAIN):
            stops[f"rx_clk{c}"] = stop_after(self.rx_clocks[c], lane_last[c])
        stops["pclk"] = stop_after(self.pclk, self.pclk.index_after(stops["core_clk"]) - 1)
        switch = max(stops.values()) + 300
        scan_first = switch + 2000
        scan_stop = scan_first + (scan_edges - 1) * SCAN_PS + 7000
        leave = scan_stop + 500

        first_after = core_last + scan_edges + 1
        core_resume = leave + 1500
        resumed = Clock("core_clk", CORE_PS * 1000, core_resume - first_after * CORE_PS)
        starts = {"core_clk": core_resume, "pclk": leave + 3000}
        for c in range(N_CHAIN):
            starts[f"rx_clk{c}"] = self.lane_phase(resumed, first_after, constant("pop", c), leave + 1000,
                                                   self.rx_clock[c][0])
        starts["tx_clk"] = self.lane_phase(resumed, first_after, constant("tx_decision"), leave + 1000,
                                           self.tx_clock[0])

        periods = {"core_clk": CORE_PS * 1000, "pclk": PCLK_PS * 1000, "tx_clk": self.tx_clock[0]}
        firsts = {"core_clk": self.core_t0, "pclk": self.pclk_t0, "tx_clk": self.tx_clock[1]}
        for c in range(N_CHAIN):
            periods[f"rx_clk{c}"] = self.rx_clock[c][0]
            firsts[f"rx_clk{c}"] = self.rx_clock[c][1]
        for name, index in CLOCK_INDEX.items():
            if name == "scan_clk":
                continue
            self.clock_changes.append((index, stops[name], 0))
            self.clock_changes.append((index, starts[name], periods[name]))
            self.schedules[name] = [(firsts[name], periods[name], stops[name], False),
                                    (scan_first, SCAN_PS * 1000, scan_stop, True),
                                    (starts[name], periods[name], None, False)]
        self.clock_changes.append((CLOCK_INDEX["scan_clk"], scan_first, SCAN_PS * 1000))
        self.clock_changes.append((CLOCK_INDEX["scan_clk"], scan_stop, 0))
        self.reset_at(SCAN_MODE, switch, 1)
        self.reset_at(SCAN_MODE, leave, 0)

        self.core = ScheduledClock("core_clk", self.schedules["core_clk"])
        self.pclk = ScheduledClock("pclk", self.schedules["pclk"])
        self.tx = ScheduledClock("tx_clk", self.schedules["tx_clk"])
        self.rx_clocks = [ScheduledClock(f"rx_clk{c}", self.schedules[f"rx_clk{c}"]) for c in range(N_CHAIN)]
        return switch, leave

    def lane_phase(self, core, first, offset, earliest, period_fs):
        """First edge at or after earliest, six core cycles before a decision at the given beat offset."""
        k = first
        while (k - self.k5 - offset) % 8:
            k += 1
        target = core.edge(k) - 6 * CORE_PS
        period = period_fs // 1000
        return target + period * (-(-(earliest - target) // period))

    # time helpers

    def clocks_of(self, which):
        if which == 0:
            return [self.core, self.pclk, self.tx] + self.rx_clocks
        if 1 <= which <= 4:
            return [self.core, self.rx_clocks[which - 1]]
        if which == 5:
            return [self.core, self.tx]
        return [self.pclk]

    def quiet(self, t, which, clearance=300):
        """The first time at or after t that is clear of every edge of the reset's clocks."""
        while any(clock.distance_to_edge(t) < clearance for clock in self.clocks_of(which)):
            t += 50
        return t

    def reset_at(self, which, time, level=1):
        self.resets.append((which, level, time))

    def pulse(self, which, fall, length):
        fall = self.quiet(fall, which)
        rise = self.quiet(fall + length, which)
        self.reset_at(which, fall, 0)
        self.reset_at(which, rise, 1)
        return fall, rise

    def beat_ps(self, b):
        return self.core.edge(self.k5 + 8 * b)

    def beat_ns(self, b):
        return self.beat_ps(b) // 1000

    def record_at(self, clock, t_ps):
        return clock.index_after(t_ps)

    # stimulus

    def tx_signal(self, k0, k1, low=12000, high=28000, valid=1):
        for k in range(k0, min(k1, self.records)):
            amplitude = self.rng.uniform(low, high)
            angle = self.rng.uniform(0, 2 * math.pi)
            i = max(-32768, min(32767, round(amplitude * math.cos(angle))))
            q = max(-32768, min(32767, round(amplitude * math.sin(angle))))
            self.tx_records[k] = (valid, arith.pack32(i, q) if valid else 0)

    def lane_valid(self, c, k0, k1, pattern=None):
        for k in range(k0, min(k1, self.records)):
            self.rx_valid[c][k] = 1 if pattern is None else pattern(k)

    def leakage(self, c, scale_tx=0.25, scale_tone=0.03, wanted=150.0, noise=20.0):
        rng = self.rng
        weights = [[cmath.rect(rng.uniform(0.3, 1.0) * scale_tx, rng.uniform(0, 2 * math.pi)) for _ in range(8)],
                   [cmath.rect(rng.uniform(0.3, 1.0) * scale_tone, rng.uniform(0, 2 * math.pi)) for _ in range(8)]]
        self.leak[c] = (weights, wanted, noise)

    def synthesize(self, block):
        """Fill lane data from the references that the first pass paired with each record."""
        rx = []
        for c in range(N_CHAIN):
            lane = []
            rng = random.Random(zlib.crc32(f"{self.name} {c}".encode()))
            for k in range(self.records):
                valid = self.rx_valid[c][k]
                if not valid:
                    lane.append((0, 0))
                    continue
                if k in self.rx_fixed[c]:
                    lane.append((1, self.rx_fixed[c][k]))
                    continue
                leak = self.leak[c]
                value = complex(0, 0)
                wanted, noise = (150.0, 20.0) if leak is None else leak[1:]
                if leak is not None and k in block.trace[c]:
                    _, refs, _ = block.trace[c][k]
                    for s in range(2):
                        for w, (xi, xq) in zip(leak[0][s], refs[s]):
                            value += w * complex(xi, xq)
                value += wanted * complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                i = max(-32768, min(32767, round(value.real)))
                q = max(-32768, min(32767, round(value.imag)))
                lane.append((1, arith.pack32(i, q)))
            rx.append(lane)
        self.rx_records = rx

    # APB

    def write(self, t_ns, addr, data, **options):
        self.apb.append(Access(t_ns, True, addr, data, **options))
        return t_ns + 200

    def read(self, t_ns, addr, **options):
        self.apb.append(Access(t_ns, False, addr, **options))
        return t_ns + 200

    def program(self, t_ns, c, mu=10, delay=None, fcws=None, enable=1):
        if delay is not None:
            t_ns = self.write(t_ns, delay_reg(c), delay)
        for j, value in enumerate(fcws or []):
            t_ns = self.write(t_ns, fcw_reg(c, j), value)
        return self.write(t_ns, ctrl(c), (mu << 8) | enable)

    def weights_touched(self, first=0, gains=(0,)):
        """Weight addresses per (chain, slice): the gain states written and every loaded word.

        Only the accesses from index first on count, and gains are the states in use before them.
        """
        gains = set(gains)
        waddr = 0
        touched = {(c, s): set() for c in range(N_CHAIN) for s in range(2)}
        for access in self.apb[first:]:
            if not access.write or access.strobe != 0xF:
                continue
            if access.addr == REG_GAIN:
                gains.add(access.data & (N_GAIN - 1))
            elif access.addr == REG_WADDR:
                waddr = access.data
            elif access.addr == REG_WDATA1 and (waddr >> 8) & 3 < 2:
                touched[((waddr >> 12) & 3, (waddr >> 8) & 3)].add(waddr & WEIGHT_ADDRESS_MASK)
        for addresses in touched.values():
            addresses.update(8 * gain + k for gain in gains for k in range(8))
        return touched

    def finish(self, t_ns, mus, status_mask=0xFFFFFFFF, clear_status=False, first=0, gains=(0,)):
        """Disable every chain, read back the weights that the run used, then read STATUS."""
        touched = self.weights_touched(first, gains)
        for c in range(N_CHAIN):
            t_ns = self.write(t_ns, ctrl(c), mus[c] << 8)
        t_ns += 400
        self.readback_start = min(t_ns, getattr(self, "readback_start", t_ns))
        for c in range(N_CHAIN):
            for s in range(2):
                for address in sorted(touched[(c, s)]):
                    self.write(t_ns, REG_WADDR, (c << 12) | (s << 8) | address, timed=False)
                    self.read(t_ns, REG_WDATA0, timed=False)
                    self.read(t_ns, REG_WDATA1, timed=False)
        self.read(t_ns, REG_STATUS, mask=status_mask, check="mask" if status_mask != 0xFFFFFFFF else "exact",
                  timed=False)
        if clear_status:
            self.write(t_ns, REG_STATUS, 0x3FF, timed=False)
            self.read(t_ns, REG_STATUS, timed=False)

    def place(self):
        """Move timed setting writes by whole pclk periods until every take-up has its margin.

        The accesses of the first call are placed once, and later calls move
        only those added since. A derivative whose bank clear is longer than
        the delivered block's places the first ones with the delivered
        block's clear, so that they start exactly when they do in its case,
        and then takes the end of the run from its own clear.
        """
        first = getattr(self, "placed", 0)
        own = constant("bank_clear")
        if first == 0 and own != DELIVERED_BANK_CLEAR:
            set_constant("bank_clear", DELIVERED_BANK_CLEAR)
            try:
                self.place_from(0)
            finally:
                set_constant("bank_clear", own)
            first = len(self.apb)
        self.place_from(first)
        self.placed = len(self.apb)

    def place_from(self, first):
        for _ in range(2000):
            block = Block(self)
            block.schedule_apb()
            # The gain reaches four chains whose frame starts are one edge apart,
            # which leaves a window only half a cycle wide above the margin.
            bad = [int(item[2].split()[1]) for item in block.margins.items
                   if item[1].endswith("take-up")
                   and item[0] < (SAFE_MARGIN + 0.2 if item[1].startswith("gain") else PLACE_MARGIN)]
            # An access placed at zero margin on purpose moves by one pclk
            # period at a time until it reaches the core at its target edge.
            off_target = [item[0] for item in block.tight if not item[-1]]
            movable = [index for index in bad + block.conflicts + off_target if index >= first]
            if not movable:
                break
            index = min(movable)
            shift = 50 if index in block.conflicts else 7 if index in bad else 10
            if self.apb[index].anchored:
                raise RuntimeError(f"{self.name}: APB {index} is anchored to a reset and cannot move")
            # Accesses anchored to a reset keep their time, and so do the ones after them.
            for access in self.apb[index:]:
                if access.anchored:
                    break
                access.start_ns += shift
        else:
            raise RuntimeError(f"{self.name}: APB placement did not converge")
        last = max(self.pclk.edge(a.done) for a in block.sc.apb) if self.apb else 0
        self.end_ns = max(self.end_ns, last // 1000 + 500)


# the runs

def standard_setup(case, t_ns, mus, delays, tones, enable=1):
    for c in range(N_CHAIN):
        t_ns = case.program(t_ns, c, mus[c], delays[c], tones[c], enable)
    return t_ns


def tone_words(rng):
    return [rng.randrange(1 << 24) for _ in range(8)]


def run_workload():
    beats = 6000
    case = Case("workload", 101, beats + 2000)
    rng = case.rng
    mus = [11, 12, 11, 10]
    delays = [5, 37, 100, 200]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats + 60)
        case.leakage(c)
    t = case.beat_ns(20)
    standard_setup(case, t, mus, delays, tones)
    case.finish(case.beat_ns(beats + 100), mus)
    case.measure = True
    return case


def run_gaps():
    beats = 3000
    case = Case("gaps", 202, beats + 1000)
    rng = case.rng
    mus = [10, 11, 10, 10]
    delays = [3, 60, 11, 128]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    pause = case.record_at(case.tx, case.beat_ps(1200))
    case.tx_signal(pause, pause + 300, valid=0)
    case.tx_signal(pause + 500, pause + 501, valid=0)
    gap_rng = random.Random(7)
    case.lane_valid(0, 0, beats, lambda k: 1 if gap_rng.random() < 0.7 else 0)
    case.lane_valid(1, 0, beats, lambda k: 1 if k % 23 == 0 else 0)
    case.lane_valid(2, 0, beats, lambda k: 1 if (k % 63) < 50 else 0)
    case.lane_valid(3, 0, beats)
    case.rx_valid[3][beats - 1] = 0
    case.rx_valid[3][beats + 40] = 1
    for c in range(N_CHAIN):
        case.leakage(c)
    standard_setup(case, case.beat_ns(20), mus, delays, tones)
    case.finish(case.beat_ns(beats + 120), mus)
    return case


def run_drift(beats):
    slow = LOCKED_FS + LOCKED_FS * 20 // 1000000
    fast = LOCKED_FS - LOCKED_FS * 20 // 1000000
    case = Case("drift", 303, beats + 200, enforce=False,
                lane_periods=[slow, fast, LOCKED_FS, fast])
    rng = case.rng
    mus = [12, 12, 12, 12]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    # Start lane 0 just before and lanes 1 and 3 just after their visibility
    # edges, so that the first slip comes early in the run.
    for c, offset in ((0, 2 * CORE_PS + 300), (1, 2 * CORE_PS - 300), (3, 2 * CORE_PS - 500)):
        pop = case.core.edge(case.k5 + constant("pop", c))
        period, _ = case.rx_clock[c]
        case.rx_clock[c] = (period, (pop - offset) % (LOCKED_FS // 1000))
        case.rx_clocks[c] = Clock(f"rx{c}", *case.rx_clock[c])
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
        case.leakage(c, scale_tx=0.1, scale_tone=0.01)
    standard_setup(case, case.beat_ns(20), mus, [9, 9, 9, 9], tones)
    status_read_before(case, 3, beats)
    case.finish(case.beat_ns(beats + 100), mus)
    return case


def status_read_before(case, c, beats):
    """A STATUS read one edge before the register block takes the first FIFO event of chain c.

    pclk is given the phase that puts a request there, clear of the sampling
    edge, so the read shows the event's lag to the exact edge.
    """
    case.rx_records = [[(v, 0) for v in lane] for lane in case.rx_valid]
    block = Block(case)
    start = block.epochs[0][0]
    fifo = block.rx_fifos[c]
    event = None
    for b in range(beats):
        entry, under, over = fifo.decide(start + 8 * b + constant("pop", c))
        if under or over:
            event = (start + 8 * b + constant("pop", c) + constant("rx_status_lag"), 4 * over + c)
            break
    if event is None:
        raise RuntimeError(f"{case.name}: lane {c} has no FIFO event")
    edge, bit = event
    period = case.core_period_ps
    request = case.core.edge(edge - 1) - 2 * period - period // 2
    for step in range(10):
        t0 = (request - 250 + 50 * step) % PCLK_PS
        pclk = Clock("pclk", PCLK_PS * 1000, t0)
        # The request must also cross clear of the synchronizer's sampling
        # edge, which the grade's shorter core_clk period brings closer.
        seen = request - 250 + 50 * step + constant("sync_stages") * period
        clearance = (case.core.edge(edge - 1) - seen) / period
        if 0.2 <= clearance <= 0.8 and all(pclk.distance_to_edge(t) >= 300
                                           for which, _, t in case.resets if which in (0, 6)):
            break
    else:
        raise RuntimeError(f"{case.name}: no pclk phase keeps the resets and the sampling edge clear")
    case.pclk_t0 = t0
    case.pclk = pclk
    setup = pclk.index_after(request - 260) - constant("apb_request")
    case.read(pclk.edge(setup) // 1000, REG_STATUS, check="mask", mask=1 << bit, timed=False, anchored=True,
              tight=("event", bit, edge))


def run_delays():
    beats = 3000
    case = Case("delays", 404, beats + 800)
    rng = case.rng
    mus = [10, 10, 10, 10]
    delays = [0, 255, 10, 255]
    tones = [[0] * 8 for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
        case.leakage(c, scale_tone=0.0)
    t = case.beat_ns(6)
    for c in range(N_CHAIN):
        t = case.write(t, delay_reg(c), delays[c])
    for c in range(N_CHAIN):
        t = case.write(t, ctrl(c), (mus[c] << 8) | 1)
    # Both changes reach the core at zero margin, one edge too late for a
    # beat and one just in time, so a take-up one edge off moves a beat.
    t = case.write(case.beat_ns(1500), delay_reg(2), 200, tight="miss")
    case.write(t, delay_reg(3), 0, tight="make")
    case.read(case.beat_ns(1560), delay_reg(2))
    case.finish(case.beat_ns(beats + 100), mus)
    return case


def run_gain():
    beats = 3200
    case = Case("gain", 505, beats + 800)
    rng = case.rng
    mus = [10, 10, 10, 11]
    delays = [4, 4, 20, 90]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
        case.leakage(c)
    t = standard_setup(case, case.beat_ns(20), mus, delays, tones)
    sequence = [(400, 2), (700, 5), (900, 2), (1300, 5), (1340, 5), (1600, 2), (2000, 3), (2300, 4), (2600, 3),
                (2640, 4)]
    for beat, gain in sequence:
        case.write(case.beat_ns(beat), REG_GAIN, gain)
    case.read(case.beat_ns(2700), REG_GAIN)
    case.finish(case.beat_ns(beats + 100), mus)
    if N_GAIN > 8:
        extend_gain(case, mus)
    return case


def run_load():
    beats = 2600
    case = Case("load", 606, beats + 6000)
    rng = case.rng
    mus = [10, 12, 10, 10]
    delays = [2, 8, 30, 64]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
        case.leakage(c)
    standard_setup(case, case.beat_ns(20), mus, delays, tones)
    t = case.write(case.beat_ns(800), ctrl(1), mus[1] << 8)
    t += 300
    load_start = t
    for gain in range(8):
        for s in range(2):
            for k in range(8):
                address = (gain << 3) | k
                low = rng.randrange(1 << 32)
                high = rng.randrange(1 << 32)
                if gain == 0:
                    word = arith.pack64(rng.randrange(-(1 << 29), 1 << 29), rng.randrange(-(1 << 29), 1 << 29))
                    low, high = word & 0xFFFFFFFF, word >> 32
                case.write(t, REG_WADDR, (1 << 12) | (s << 8) | address, timed=False)
                case.write(t, REG_WDATA0, low, timed=False)
                case.write(t, REG_WDATA1, high, timed=False)
    resume = load_start + 384 * 70 + 2000
    case.write(resume, ctrl(1), (mus[1] << 8) | 1)
    resume_beat = (resume * 1000 - case.beat_ps(0)) // (8 * CORE_PS)
    case.load_resume_beat = resume_beat
    case.finish(case.beat_ns(max(beats, resume_beat + 400) + 100), mus)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, max(beats, resume_beat + 400))
    return case


def run_registers():
    beats = 3600
    case = Case("registers", 707, beats + 400)
    rng = case.rng
    case.tx_signal(0, case.records)
    case.lane_valid(0, 0, beats)
    case.lane_valid(2, 0, beats)
    case.leakage(0)
    case.leakage(2)
    t = case.beat_ns(10)
    t = case.read(t, REG_ID)
    t = case.write(t, REG_ID, 0, check="exact")
    for addr in (0x002, 0x00C, 0x01C, 0x020, 0x0FC, 0x128, 0x13C, 0x168, 0x200, 0x400, 0xFFC):
        t = case.read(t, addr)
        t = case.write(t, addr, 0xFFFFFFFF)
    for addr, value in ((REG_GAIN, 0xFFFFFFFF), (REG_GAIN, 0x5), (REG_WADDR, 0xFFFFFFFF), (REG_WADDR, 0x1234),
                        (REG_WDATA0, 0x89ABCDEF)):
        t = case.write(t, addr, value)
        if addr != REG_WDATA0:
            t = case.read(t, addr)
    for c in range(N_CHAIN):
        for addr, value in ((ctrl(c), 0xFFFFFFFE), (delay_reg(c), 0xFFFFFFFF), (delay_reg(c), 3 + 40 * c)):
            t = case.write(t, addr, value)
            t = case.read(t, addr)
        for j in range(8):
            t = case.read(t, fcw_reg(c, j))
            t = case.write(t, fcw_reg(c, j), rng.randrange(1 << 32))
            t = case.read(t, fcw_reg(c, j))
    # A refused write still leaves its fields on the handshake, so WADDR gets
    # new low bits here and is read back unchanged.
    for strobe in (0x0, 0x1, 0x7, 0xE, 0x8):
        t = case.write(t, REG_GAIN, 0x2, strobe=strobe)
        t = case.write(t, ctrl(1), 0x0A01, strobe=strobe)
        t = case.write(t, REG_WADDR, 0x002B, strobe=strobe)
    t = case.read(t, REG_GAIN)
    t = case.read(t, ctrl(1))
    t = case.read(t, REG_WADDR)
    t = case.write(t, REG_GAIN, 0)
    t = case.write(t, ctrl(0), (10 << 8) | 1)
    t = case.write(t, ctrl(2), (11 << 8) | 1)
    t += 300
    t = case.write(t, REG_WADDR, 0x0005)
    t = case.read(t, REG_WDATA0)
    t = case.read(t, REG_WDATA1)
    t = case.write(t, REG_WDATA0, 0x11111111)
    t = case.write(t, REG_WDATA1, 0x22222222)
    t = case.write(t, REG_WADDR, 0x1205)
    t = case.read(t, REG_WDATA0)
    t = case.write(t, REG_WDATA1, 0x33333333)
    t = case.write(t, REG_WADDR, 0x1305)
    t = case.read(t, REG_WDATA0)
    t = case.write(t, REG_WADDR, 0x1105)
    t = case.write(t, REG_WDATA0, 0x01234567)
    t = case.write(t, REG_WDATA1, 0x00ABCDEF)
    t = case.read(t, REG_WDATA0)
    t = case.read(t, REG_WDATA1)
    t = case.read(t, REG_STATUS)
    t = case.write(t, REG_STATUS, 0xFFFFFFFF)
    t = case.read(t, REG_STATUS)
    t = case.read(t, REG_ID)
    case.finish(max(case.beat_ns(beats + 100), t + 1000), [10, 0x1F, 11, 0x1F])
    if N_GAIN > 8:
        extend_registers(case)
    return case


def run_resets():
    beats = 5200
    case = Case("resets", 808, beats + 800)
    rng = case.rng
    mus = [10, 10, 11, 10]
    delays = [6, 30, 2, 75]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
        case.leakage(c)

    # WADDR and the staged low half must be non-zero when the core reset
    # comes, and only a disabled chain takes a WDATA0 write, so they are
    # written before the first enable.
    t = case.write(case.beat_ns(20), REG_WADDR, (1 << 12) | (1 << 8) | 0x2A)
    t = case.write(t, REG_WDATA0, 0x3C0FF0C3)
    standard_setup(case, t, mus, delays, tones)

    # each lane alone, its read side entering reset between two pops, with
    # valid samples all through so that every dropped one shows
    for c in range(N_CHAIN):
        fall = aligned_fall(case, 1200 + 100 * c, constant("pop", c) + 4, 1 + c, case.core)
        case.pulse(1 + c, fall, 100000)

    # TX alone
    case.pulse(5, aligned_fall(case, 1700, 4, 5, case.core), 80000)

    # APB alone, with a read in the first pclk cycle after it
    _, rise = case.pulse(6, case.beat_ps(2100) + 2000, 60000)
    case.read(rise // 1000 + 1, ctrl(2), timed=False, anchored=True)

    # core alone, then the settings again
    # The core enters reset half way between the residual edges of two beats.
    between = (constant("pop", 0) + constant("residual") - 2) % 8
    fall = aligned_fall(case, 2500, between, 0, case.core)
    fall, rise = case.pulse(0, fall, 20000)
    release = align_release(case, rise)
    # At a shorter core_clk period the bank clear ends sooner, so the release
    # moves on by a beat until the write below still reaches the clear.
    while not write_meets_clear(case, release):
        release = align_release(case, release + CORE_PS)
    case.resets[-1] = (0, 1, release)
    case.core_restart = release

    # A weight write in the first pclk cycle after the release is refused,
    # because the slave still sees the core in reset. The next one starts on
    # the first cycle that the slave accepts, reaches the core while the
    # bank clear runs, and must wait for the clear and then keep its value.
    # WADDR and the staged low half are back at zero, so both go to weight 0
    # of slice 0 of chain 0 in gain state 0, and the read-back of WDATA0
    # returns zero.
    case.write(release // 1000 + 1, REG_WDATA1, 0x7F000000, timed=False, anchored=True)
    accepted = case.pclk.nth_after(release, constant("reset_leave")) - constant("apb_core_check")
    case.write(case.pclk.edge(accepted) // 1000, REG_WDATA1, 0x00400000, timed=False, anchored=True, cycles=True,
               after_clear=True)
    case.read(case.pclk.edge(accepted) // 1000, REG_WDATA0, timed=False, anchored=True)
    case.read(case.pclk.edge(accepted) // 1000, REG_WDATA1, timed=False, anchored=True)
    k5 = case.core.nth_after(release, constant("reset_leave"))
    restart = case.core.edge(k5 + 8 * 60) // 1000
    t = case.write(restart, delay_reg(3), 200)
    t = case.write(t, ctrl(3), (mus[3] << 8) | 1)

    # WADDR and the delays of chains 0 to 2 read zero before they are written again
    t = case.read(t, REG_WADDR)
    for c in range(3):
        t = case.read(t, delay_reg(c))
    standard_setup(case, t, mus, delays, tones)
    case.finish(case.beat_ns(beats + 100), mus)
    if N_GAIN > 8:
        extend_resets(case, mus)
    return case


def aligned_fall(case, beat, offset, which, clock):
    """A reset fall whose reset_enter-th core edge is at the given offset of a beat."""
    target = case.k5 + 8 * beat + offset - constant("reset_enter")
    t = case.core.edge(target) + CORE_PS // 2
    return case.quiet(t, which, clearance=200)


def write_meets_clear(case, release):
    """Whether a weight write to chain 0 on the first pclk edge that the slave accepts after a
    core release reaches the core while the bank clear runs, and its acknowledge crosses into
    pclk clear of the sampling edge, each with the margin of every decision."""
    setup = case.pclk.nth_after(release, constant("reset_leave")) - constant("apb_core_check")
    request = case.pclk.edge(setup + constant("apb_request"))
    exec_edge = case.core.synchronized(request, constant("sync_stages"))
    # The delivered block's clear, so that a derivative keeps the delivered release
    cleared = case.core.nth_after(release, constant("reset_leave")) + DELIVERED_BANK_CLEAR
    acknowledge = case.core.edge(cleared + constant("weight_answer", 0))
    sampled = acknowledge + constant("sync_stages") * case.pclk.period_ps
    return (cleared - exec_edge - 1 >= SAFE_MARGIN
            and case.pclk.distance_to_edge(sampled) / case.core.period_ps >= SAFE_MARGIN)


def align_release(case, rise):
    """Move a core release so that the new beat grid keeps the phase of the first."""
    t = rise
    while True:
        t = case.quiet(t, 0, clearance=200)
        k5 = case.core.nth_after(t, constant("reset_leave"))
        if (k5 - case.k5) % 8 == 0:
            return t
        t += CORE_PS


def run_resetmin():
    beats = 4200
    case = Case("resetmin", 909, beats + 600, enforce=False)
    case.resets = []
    minimum = {0: 5000, 1: 33000, 2: 33000, 3: 33000, 4: 33000, 5: 33000, 6: 40000}
    for which, length in minimum.items():
        case.reset_at(which, case.quiet(length, which), 1)
    case.set_grid(case.core.nth_after(case.resets[0][2], constant("reset_leave")))
    case.tx_signal(0, case.records)
    windows = []
    segment = 400
    for n in range(9):
        beat = 150 + segment * n
        # Every reset at its minimum length, with the fall stepped across the
        # eight core cycles of one lane write and through an APB handshake.
        fall_ps = case.core.edge(case.k5 + 8 * beat) + n * (CORE_PS + 113)
        edges = []
        for which, length in minimum.items():
            fall = case.quiet(fall_ps, which, clearance=150)
            edges.append((fall, which, 0))
            edges.append((case.quiet(fall + length, which, clearance=150), which, 1))
        for time, which, level in edges:
            case.reset_at(which, time, level)
        windows.append((fall_ps, max(t for t, _, _ in edges)))
        value = 0x123456 + n
        case.write(fall_ps // 1000 - 25 + 3 * n, fcw_reg(n % 4, n % 8), value, timed=False)
        case.read(windows[-1][1] // 1000 + 300, fcw_reg(n % 4, n % 8), check="either", other=value, timed=False)
    case.resets.sort(key=lambda r: r[2])

    # lanes idle around every reset, so that no residual is in flight when it falls
    bounds = [(200000, windows[0][0] - 300000)]
    for n, (fall, rise) in enumerate(windows):
        stop = windows[n + 1][0] - 300000 if n + 1 < len(windows) else rise + 3000000
        bounds.append((rise + 200000, stop))
    for c in range(N_CHAIN):
        for low, high in bounds:
            case.lane_valid(c, case.record_at(case.rx_clocks[c], low), case.record_at(case.rx_clocks[c], high))

    t = windows[-1][1] // 1000 + 800
    case.leakage(0)
    case.write(t, fcw_reg(0, 0), 0x0C0000)
    case.write(t + 200, ctrl(0), (10 << 8) | 1)
    case.finish(windows[-1][1] // 1000 + 3200, [10, 0, 0, 0])
    return case


def run_saturate():
    beats = 2400
    case = Case("saturate", 1010, beats + 800)
    rng = case.rng
    mus = [0, 31, 1, 5]
    for k in range(case.records):
        corner = rng.choice(((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767),
                             (-32768, 0), (0, 32767)))
        case.tx_records[k] = (1, arith.pack32(*corner))
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
        case.leakage(c, scale_tx=1.5, scale_tone=0.5, wanted=4000.0, noise=3000.0)
    full = [0xFFFFFF, 0x800000, 0x7FFFFF, 0x000001, 0x400000, 0xC00000, 0x200000, 0x555555]

    # The chains adapt from the last control write below to the end of the
    # lanes' 2,400 beats. At the grade's clocks the beats last 15.6 us, less
    # than the programming at 200 ns an access (about 17 us), and no chain
    # would adapt. The grade's accesses therefore follow each other at 100 ns.
    # Their order and content stay those of the released case.
    spacing = 100 if GRADE == "fast" else 200

    def program(t_ns, addr, data):
        case.write(t_ns, addr, data)
        return t_ns + spacing

    t = case.beat_ns(10)
    for c in range(N_CHAIN):
        t = program(t, delay_reg(c), 255 if c == 3 else c)
        for j, value in enumerate(full):
            t = program(t, fcw_reg(c, j), value)
    for s in range(2):
        for k in range(8):
            value = (0x7FFFFFFF, 0x7FFFFFFF) if (k + s) % 2 == 0 else (-0x80000000, -0x80000000)
            word = arith.pack64(*value)
            t = program(t, REG_WADDR, (3 << 12) | (s << 8) | k)
            t = program(t, REG_WDATA0, word & 0xFFFFFFFF)
            t = program(t, REG_WDATA1, word >> 32)
    for c in range(N_CHAIN):
        t = program(t, ctrl(c), (mus[c] << 8) | 1)
    case.finish(case.beat_ns(beats + 100), mus)
    return case


def run_scan():
    beats = 2200
    case = Case("scan", 1111, beats + 400)
    rng = case.rng
    mus = [11, 10, 11, 10]
    delays = [14, 21, 9, 40]
    tones = [tone_words(rng) for _ in range(N_CHAIN)]
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, case.records)
        case.leakage(c)
    # Lane 2 leaves reset three of its periods after the others, so that its
    # write pointer is at entry 3 when the write side sees the FIFO full in
    # the window below.
    case.resets = [(which, level, case.quiet(t + 3 * LOCKED_FS // 1000, which) if which == 3 else t)
                   for which, level, t in case.resets]
    standard_setup(case, case.beat_ns(20), mus, delays, tones)

    # The 11 edges of the window start on the edge after chain 0's pop (slot 7
    # of a beat in the released grade), which gives each FIFO at most two
    # decisions in it. The lanes and TX stop a few beats early, so that each
    # FIFO's decision on a record written on scan_clk sees 7 or 8 entries. One
    # write more or less then pops another record or trips the FIFO's
    # occupancy assertion, and no decision sees more than 8.
    # Each lane stops against its own pop, so a longer pipeline moves the
    # window and the lane stops together. TX decides at the beat start, which
    # does not move, so it may get only one decision in the window. It then
    # stops a beat later, which again puts 7 entries before that decision.
    beat = 1400
    lane_early = (1, 2, 2, 3)
    core_last = case.k5 + 8 * (beat - 2) + constant("pop", 0)
    window = range(core_last + 1, core_last + 12)
    tx_early = sum(1 for k in window if (k - case.k5 - constant("tx_decision")) % 8 == 0)
    lane_last = [case.rx_clocks[c].index_after(case.core.edge(window[0] - 7 + c - 8 * lane_early[c]) - 1)
                 for c in range(N_CHAIN)]
    tx_last = case.tx.index_after(case.core.edge(case.k5 + 8 * (beat - tx_early) + 2) - 1)
    switch, leave = case.scan_window(core_last, lane_last, tx_last, len(window))
    case.read(switch // 1000 + 1, delay_reg(1), timed=False, anchored=True, cycles=True)

    # Lanes 0, 1 and 3 and TX hold more entries than they can take after the
    # window, so they are reset as soon as the functional clocks are back.
    # Lane 2 runs on and re-centres by itself, and its write side must start
    # again at the entry after the one it stopped at.
    for which in (1, 2, 4, 5):
        case.pulse(which, leave + 300, 60000)
    case.finish(case.beat_ns(beats + 100), mus)
    return case


def reset_pops(case, t_ns, beat, spacing=40):
    """Lane and TX resets that fall just before a FIFO decision, one every spacing beats from beat.

    Chain 0 subtracts the history word of its own frame and chain 2 adapts,
    while chains 1 and 3 are disabled. Returns the beat after the last reset.
    """
    # weight 1 on t2 and j on t3 of tap 0 in slice 0 of chain 0
    t = t_ns
    for k, weight in ((0, (1 << 30, 0)), (4, (0, 1 << 30))):
        word = arith.pack64(*weight)
        t = case.write(t, REG_WADDR, k)
        t = case.write(t, REG_WDATA0, word & 0xFFFFFFFF)
        t = case.write(t, REG_WDATA1, word >> 32)
    t = case.program(t, 0, mu=31, delay=0)
    case.program(t, 2, mu=10, delay=5)

    # The fall lies 0.3 ns before the core edge that it aims at, clear of
    # that edge and of every lane and TX edge. The model takes the decision
    # that follows as a normal one, as the bench timing contract does.
    against = getattr(case, "pops_against_reset", {})
    case.pops_against_reset = against

    def fall_before(which, edge):
        fall = case.core.edge(edge) - 300
        if case.quiet(fall, which) != fall:
            raise RuntimeError(f"{case.name}: reset {which} cannot fall 0.3 ns before core edge {edge}")
        case.pulse(which, fall, 33000)

    # each lane with its pop at the first and at the second edge after the fall
    for after in (1, 2):
        for c in range(N_CHAIN):
            pop = case.k5 + 8 * beat + constant("pop", c)
            against.setdefault(f"rx{c}", {})[pop] = after
            fall_before(1 + c, pop - after + 1)
            beat += spacing

    # TX with slot 7, 0 and 1 as the first edge after the fall
    for after in (2, 1, 0):
        decision = case.k5 + 8 * beat + constant("tx_decision")
        against.setdefault("tx", {})[decision] = after
        fall_before(5, decision - after + 1)
        beat += spacing
    return beat


def run_resetpop():
    beats = 1100
    case = Case("resetpop", 1313, beats + 300)
    case.tx_signal(0, case.records)
    for c in range(N_CHAIN):
        case.lane_valid(c, 0, beats)
    case.leakage(2, scale_tone=0.0)
    end = reset_pops(case, case.beat_ns(10), 400)
    case.finish(case.beat_ns(end + 20), [31, 0, 10, 0])
    return case


RUNS = {
    "workload": run_workload,
    "gaps": run_gaps,
    "drift": lambda: run_drift(DRIFT_BEATS),
    "delays": run_delays,
    "gain": run_gain,
    "load": run_load,
    "registers": run_registers,
    "resets": run_resets,
    "resetmin": run_resetmin,
    "saturate": run_saturate,
    "scan": run_scan,
    "resetpop": run_resetpop,
}

DRIFT_BEATS = 154000


# extensions of the derivative with 16 PA gain states

# They run after the released part of their run has ended, so that the
# released part stays exactly as it is in the delivered block's case.
EXTENSION_GAP_NS = 1000
WALK_ADDRESSES = (0, 1, 2, 4, 8, 16, 32, 64, 127)


def released_end(case):
    """Place the released part of a run and give the time from which its extension may run."""
    case.place()
    case.extension_ns = case.end_ns + EXTENSION_GAP_NS
    return case.extension_ns


def beat_after(case, t_ns):
    return (t_ns * 1000 - case.beat_ps(0)) // (8 * CORE_PS) + 1


def grow(case, end_ps):
    """Add idle lane and TX records up to the given time, as the bench drives them past the last record."""
    records = max(case.records, case.record_at(case.tx, end_ps) + 16)
    extra = records - case.records
    case.records = records
    case.tx_records += [(0, 0)] * extra
    for c in range(N_CHAIN):
        case.rx_valid[c] += [0] * extra


def traffic(case, first_beat, last_beat, tx_lead=300):
    """TX from tx_lead beats before the lanes, so that every chain's history is full when they start."""
    grow(case, case.beat_ps(last_beat + 100))
    case.tx_signal(case.record_at(case.tx, case.beat_ps(first_beat - tx_lead)),
                   case.record_at(case.tx, case.beat_ps(last_beat)))
    for c in range(N_CHAIN):
        case.lane_valid(c, case.record_at(case.rx_clocks[c], case.beat_ps(first_beat)),
                        case.record_at(case.rx_clocks[c], case.beat_ps(last_beat)))


def extend_gain(case, mus):
    """Every chain adapts in states 8 to 15 from weights loaded over APB."""
    t = released_end(case)
    first = len(case.apb)
    rng = case.rng

    # Weights of states 8 to 15 in every bank, at about a quarter of full
    # scale. One WDATA0 write stages the low half of the eight words of a
    # state, so that the load and the read-back fit the bench's APB records.
    def half():
        return rng.randrange(-(1 << 24), 1 << 24) & 0xFFFFFFFF

    for c in range(N_CHAIN):
        for s in range(2):
            for gain in range(8, N_GAIN):
                for k in range(8):
                    case.write(t, REG_WADDR, (c << 12) | (s << 8) | (gain << 3) | k, timed=False)
                    if k == 0:
                        case.write(t, REG_WDATA0, half(), timed=False)
                    case.write(t, REG_WDATA1, half(), timed=False)
    case.place()
    start = beat_after(case, case.end_ns + EXTENSION_GAP_NS)
    case.gain_extension_beat = start

    # The chains start in state 4, where the released part left them. Each
    # write below changes the state while every chain adapts, so the frames
    # of the old state still have their weight writes in flight. 4 to 12 and
    # 12 to 4 and back differ in bit 3 alone.
    t = case.beat_ns(start)
    for c in range(N_CHAIN):
        t = case.write(t, ctrl(c), (mus[c] << 8) | 1)
    sequence = [(150, 12), (400, 8), (650, 9), (900, 13), (1150, 12), (1190, 4), (1230, 12), (1450, 10),
                (1700, 14), (1950, 11), (2200, 15)]
    for beat, gain in sequence:
        case.write(case.beat_ns(start + beat), REG_GAIN, gain)
    case.read(case.beat_ns(start + 2300), REG_GAIN)
    traffic(case, start - 20, start + 2600)
    case.finish(case.beat_ns(start + 2700), mus, first=first, gains=())


def extend_registers(case):
    """Distinct words in every bank, all written before any is read back."""
    t = released_end(case)
    rng = case.rng

    # Every word of the bank of chain 3, slice 1, and the walking addresses of
    # the other banks. A write that lands in another word then shows in the
    # read-back of that word or of its own.
    words = [(3, 1, address) for address in range(8 * N_GAIN)]
    words += [(c, s, address) for c in range(N_CHAIN) for s in range(2) if (c, s) != (3, 1)
              for address in WALK_ADDRESSES]
    halves = set()
    patterns = []
    while len(patterns) < len(words):
        low, high = rng.getrandbits(32), rng.getrandbits(32)
        if low not in halves and high not in halves:
            halves.update((low, high))
            patterns.append((low, high))
    for (c, s, address), (low, high) in zip(words, patterns):
        case.write(t, REG_WADDR, (c << 12) | (s << 8) | address, timed=False)
        case.write(t, REG_WDATA0, low, timed=False)
        case.write(t, REG_WDATA1, high, timed=False)
    for c, s, address in words:
        case.write(t, REG_WADDR, (c << 12) | (s << 8) | address, timed=False)
        case.read(t, REG_WDATA0, timed=False)
        case.read(t, REG_WDATA1, timed=False)


def first_after_clear(case, release):
    """A pclk setup edge whose request reaches the core exactly at the end of the bank clear after
    a core release, as a CTRL write to chain 0 just in time for a frame start; None if this
    release has none."""
    period = case.core_period_ps
    k5 = case.core.nth_after(release, constant("reset_leave"))
    cleared = k5 + constant("bank_clear")
    if (cleared + constant("ctrl_lag") - k5 - constant("frame_start", 0)) % 8:
        raise RuntimeError(f"{case.name}: the bank clear does not end just in time for a frame of chain 0")
    for setup in range(case.pclk.index_after(release), case.pclk.index_after(case.core.edge(cleared))):
        request = case.pclk.edge(setup + constant("apb_request"))
        seen = request + constant("sync_stages") * period
        if case.core.index_after(request + int(constant("sync_stages") * period)) == cleared \
                and 0.3 <= (case.core.edge(cleared) - seen) / period <= 0.7:
            return setup
    return None


def extend_resets(case, mus):
    """A core reset after every bank has weights in words 64 to 127, then the first access after the clear."""
    t = released_end(case)
    start = beat_after(case, t) + 300
    case.reset_extension_beat = start

    # every chain adapts in states 8 to 15 for 100 beats each
    t = case.beat_ns(start)
    for c in range(N_CHAIN):
        t = case.write(t, ctrl(c), (mus[c] << 8) | 1)
    for n, gain in enumerate(range(8, N_GAIN)):
        case.write(case.beat_ns(start + 100 * (n + 1)), REG_GAIN, gain)

    # core reset half way between the residual edges of two beats, as in the released part
    # The fall moves on by a beat where keeping it clear of the other clocks'
    # edges would take it past the core edge it aims at.
    reset_beat = start + 100 * (N_GAIN - 8 + 1) + 100
    between = (constant("pop", 0) + constant("residual") - 2) % 8
    while True:
        fall = aligned_fall(case, reset_beat, between, 0, case.core)
        if case.core.nth_after(fall, constant("reset_enter")) == case.k5 + 8 * reset_beat + between:
            break
        reset_beat += 1
    fall, rise = case.pulse(0, fall, 20000)
    release = align_release(case, rise)
    setup = first_after_clear(case, release)
    while setup is None:
        release = align_release(case, release + CORE_PS)
        setup = first_after_clear(case, release)
    case.resets[-1] = (0, 1, release)

    # The first access after the clear enables chain 0 on the first edge at
    # which the register block accepts a request. That edge is just in time
    # for a frame start, so a clear one edge longer enables the chain a frame
    # later. Its acknowledge crosses into pclk about a cycle from the
    # sampling edge, so the length of the access is not checked.
    after_reset = len(case.apb)
    t = case.pclk.edge(setup) // 1000
    case.write(t, ctrl(0), (mus[0] << 8) | 1, tight="cleared", anchored=True)

    # Words 64 to 127 of every bank, read while nothing has used them since
    # the clear. Chain 0 runs in state 0 meanwhile and is disabled for its
    # own, by a write placed like every other setting.
    for chains in ((1, 2, 3), (0,)):
        if chains == (0,):
            case.place()
            case.write(case.end_ns + EXTENSION_GAP_NS, ctrl(0), mus[0] << 8)
        for c in chains:
            for s in range(2):
                for address in range(64, 8 * N_GAIN):
                    case.write(t, REG_WADDR, (c << 12) | (s << 8) | address, timed=False)
                    case.read(t, REG_WDATA0, timed=False)
                    case.read(t, REG_WDATA1, timed=False)
    case.place()
    end = beat_after(case, case.end_ns)
    traffic(case, start - 20, end)
    for c in (1, 2, 3):
        case.lane_valid(c, case.record_at(case.rx_clocks[c], case.beat_ps(reset_beat + 200)),
                        case.record_at(case.rx_clocks[c], case.beat_ps(end)), lambda k: 0)
    case.finish(case.beat_ns(end + 20), mus, first=after_reset, gains=(0,))
