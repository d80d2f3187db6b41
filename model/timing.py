"""Clock edges, reset synchronizers, FIFO crossings and APB timing of the block."""

import bisect

# Pipeline constants, calibrated against the RTL. Core offsets are core_clk
# edges counted from the start of beat b, which is edge E(5 + 8b). pclk offsets
# are pclk edges counted from the edge after which the bench drives the setup
# phase of an access. "exec" is the core edge at which the register block
# accepts a request, the first edge T with the request launched before T - 2 periods.
PIPELINE = {
    "tx_decision": (0, "TX FIFO decision of beat b"),
    "history_write": (0, "history write of beat b"),
    "history_read": ((1, 2, 3, 4), "history read for chain c in beat b"),
    "frame_start": ((8, 9, 10, 11), "chain c frame start of frame b, where CTRL and the gain are taken up"),
    "pop": ((22, 23, 24, 25), "chain c pop decision of frame b (P_c)"),
    "residual": (6, "residual at the top port, edges after the pop"),
    "weight_write_end": (29, "macro write of weight 7, edges after the frame start"),
    "ctrl_lag": (8, "CTRL is taken up at the first frame start at least this many edges after exec"),
    "fcw_lag": (7, "FCW is loaded one edge after the frame start, so it is taken up at the first frame start at least this many edges after exec"),
    "gain_lag": (7, "GAIN, through its register and the gain bus, is taken up at the first frame start at least this many edges after exec"),
    "delay_lag": (7, "DELAY is taken up at the first beat start at least this many edges after exec"),
    "sync_stages": (2, "synchronizer stages of every crossing: written at t is seen at edge T when t < T - 2 periods"),
    "fifo_full_seen": (11, "entries seen by a FIFO write side, through its view of the read pointer, at which it stops writing"),
    "reset_enter": (3, "first edge of a domain in reset, counted after the reset falls"),
    "reset_leave": (5, "first edge of a domain out of reset, counted after the reset rises"),
    "apb_request": (2, "pclk edge after the setup edge at which the request leaves the APB slave"),
    "apb_core_check": (1, "pclk edge after the setup edge at which the slave looks at the core reset"),
    "apb_ack": (1, "core edges from exec to the acknowledge of a register access"),
    "apb_ready": (2, "pclk edges from the synchronized acknowledge to the edge that completes the access"),
    "ctrl_settle": (26, "core edges from exec to the earliest acknowledge of a CTRL write"),
    "ctrl_ack": (6, "core edges from the CTRL take-up to the acknowledge, once the chain reports the new enable"),
    "weight_answer": ((14, 12, 10, 8), "core edges from exec to the acknowledge of a weight macro access to chain c"),
    "rx_status_lag": (6, "core edges from an RX FIFO decision to its sticky bit in STATUS"),
    "tx_status_lag": (5, "core edges from a TX FIFO decision to its sticky bit in STATUS"),
    "enable_status_lag": (5, "core edges from an enable take-up to the drained bit seen by a register access"),
    "write_status_lag": (4, "core edges from the last weight write to the drained bit seen by a register access"),
    "bank_clear": (72, "core edges from the first edge out of reset until the register block accepts a request"),
}


def constant(name, index=None):
    value = PIPELINE[name][0]
    return value[index] if index is not None else value


def set_constant(name, value):
    PIPELINE[name] = (value, PIPELINE[name][1])


SAFE_MARGIN = 2.0


class Clock:
    """Rising edge k at t0 + floor(k * period_fs / 1000) ps, k >= 0."""

    def __init__(self, name, period_fs, t0_ps):
        self.name = name
        self.period_fs = period_fs
        self.t0 = t0_ps

    @property
    def period_ps(self):
        return self.period_fs / 1000.0

    def edge(self, k):
        return self.t0 + (k * self.period_fs) // 1000

    def index_after(self, t):
        """Index of the first edge strictly after time t."""
        if t < self.t0:
            return 0
        k = ((t - self.t0) * 1000) // self.period_fs
        while self.edge(k) <= t:
            k += 1
        while k > 0 and self.edge(k - 1) > t:
            k -= 1
        return k

    def index_at_or_after(self, t):
        return self.index_after(t - 1)

    def nth_after(self, t, n):
        return self.index_after(t) + n - 1

    def distance_to_edge(self, t):
        k = self.index_after(t)
        after = self.edge(k) - t
        before = t - self.edge(k - 1) if k > 0 else after
        return min(after, before)


class ResetLine:
    """Low intervals of one reset input; every reset is low from time 0."""

    def __init__(self, name):
        self.name = name
        self.events = []

    def add(self, level, time):
        self.events.append((time, level))

    def low_intervals(self):
        intervals = []
        start = 0
        level = 0
        for time, new in sorted(self.events):
            if new == level:
                continue
            if new == 1:
                intervals.append((start, time))
            else:
                start = time
            level = new
        if level == 0:
            intervals.append((start, None))
        return intervals


class ResetDomain:
    """In-reset edge ranges of one clock domain, cleared by one or more reset lines.

    An edge k is in reset when it lies in [enter, leave) of any low interval,
    where enter is the reset_enter-th edge after the fall (or edge 0 for the
    reset held from time 0) and leave is the reset_leave-th edge after the rise.
    """

    def __init__(self, clock, lines):
        self.clock = clock
        self.ranges = []
        enter_n = constant("reset_enter")
        leave_n = constant("reset_leave")
        for line in lines:
            for fall, rise in line.low_intervals():
                enter = 0 if fall == 0 else clock.nth_after(fall, enter_n)
                leave = None if rise is None else clock.nth_after(rise, leave_n)
                if leave is None or leave > enter:
                    self.ranges.append((enter, leave, line.name, fall, rise))
        self.ranges.sort(key=lambda r: r[0])

    def hold_for_writer(self, writer):
        """Keep a FIFO read side in reset until it has seen its write side leave reset.

        The read side clears its pointer while it sees the write side's reset
        through a synchronizer, so it runs its first decision at the first edge
        that sees the write side's first edge out of reset.
        """
        held = []
        for enter, leave, name, fall, rise in self.ranges:
            for _, w_leave, w_name, w_fall, _ in writer.ranges:
                if w_name == name and w_fall == fall and leave is not None:
                    if w_leave is None:
                        leave = None
                    else:
                        leave = max(leave, seen_at(self.clock, writer.clock.edge(w_leave)))
            held.append((enter, leave, name, fall, rise))
        self.ranges = held

    def in_reset(self, k):
        for enter, leave, *_ in self.ranges:
            if enter <= k and (leave is None or k < leave):
                return True
        return False

    def entries(self, skip=()):
        return [r[0] for r in self.ranges if r[3] != 0 and r[2] not in skip]

    def exits(self):
        return [r[1] for r in self.ranges if r[1] is not None]


class Margins:
    """Smallest distance, in core cycles, between a decision and the constant it rests on."""

    def __init__(self, enforce):
        self.enforce = enforce
        self.items = []

    def add(self, kind, where, margin):
        self.items.append((margin, kind, where))

    def smallest(self):
        return min(self.items) if self.items else None

    def violations(self):
        return sorted(item for item in self.items if item[0] < SAFE_MARGIN)


# FIFO read-side decision table, shared by the TX FIFO and every RX FIFO

def fifo_decision(refill, n):
    """Return (new_refill, entries_consumed, pops_an_entry, under, over)."""
    if refill:
        if n < 4:
            return True, 0, False, False, False
        return False, 1, True, False, False
    if n == 0:
        return True, 0, False, True, False
    if n <= 6:
        return False, 1, True, False, False
    return False, n - 4, True, False, True


class AsyncFifo:
    """8-entry crossing from a writer clock into core_clk, with Gray pointers."""

    DEPTH = 8

    def __init__(self, name, writer, core, records, write_domain, read_domain, margins):
        self.name = name
        self.writer = writer
        self.core = core
        self.records = records
        self.write_domain = write_domain
        self.read_domain = read_domain
        self.margins = margins
        self.next_write = 0
        self.writes = []
        self.write_times = []
        self.read_events = []
        self.read_times = []
        self.rptr = 0
        self.refill = True
        self.write_in_reset = True
        self.read_in_reset = True
        self.dropped = []
        self.overwritten = []
        self.under = 0
        self.over = 0

    def record(self, k):
        if k < len(self.records):
            return self.records[k]
        return (0, 0)

    def catch_up(self, time):
        """Run every write edge strictly before time."""
        sync = constant("sync_stages")
        while self.writer.edge(self.next_write) < time:
            k = self.next_write
            t = self.writer.edge(k)
            self.next_write += 1
            if self.write_domain.in_reset(k):
                if not self.write_in_reset:
                    self.writes = []
                    self.write_times = []
                    self.read_events = []
                    self.read_times = []
                self.write_in_reset = True
                continue
            self.write_in_reset = False
            horizon = t - sync * self.writer.period_ps
            seen = bisect.bisect_left(self.read_times, horizon)
            consumed = self.read_events[seen - 1][1] if seen else 0
            stored = len(self.writes) - consumed
            full = constant("fifo_full_seen")
            if stored >= full - 1:
                self._full_margin(stored, seen, horizon)
            if stored >= full:
                self.dropped.append(k)
                continue
            # The write side's limit is above the memory depth, so check that no unread entry is overwritten.
            now = bisect.bisect_left(self.read_times, t)
            if len(self.writes) - (self.read_events[now - 1][1] if now else 0) >= self.DEPTH:
                self.overwritten.append(k)
            valid, data = self.record(k)
            self.writes.append((k, valid, data if valid else 0))
            self.write_times.append(t)

    def _full_margin(self, stored, seen, horizon):
        period = self.core.period_ps
        gaps = []
        if seen:
            gaps.append(horizon - self.read_times[seen - 1])
        if seen < len(self.read_times):
            gaps.append(self.read_times[seen] - horizon)
        if gaps:
            self.margins.add("write side full", self.name, min(gaps) / period)

    def decide(self, k):
        """Read-side decision at core edge k. Returns (entry or None, under, over)."""
        t = self.core.edge(k)
        self.catch_up(t)
        if not self.refill:
            # A core reset clears the residual path too, so only a lane or TX reset can split a frame.
            for enter in self.read_domain.entries(skip=("core_rst_n",)):
                if abs(k - enter) < 16:
                    self.margins.add("pop against reset", self.name, (k - enter) if k >= enter else (enter - k - 1))
        last = getattr(self, "last_decision", -1)
        self.last_decision = k
        # A reset can fall and rise between two decisions, for example while
        # the core itself is in reset and makes none.
        if any(enter <= k and (leave is None or leave > last) for enter, leave, *_ in self.read_domain.ranges):
            self.read_in_reset = True
        if self.read_domain.in_reset(k):
            self.read_in_reset = True
            self.rptr = 0
            self.refill = True
            return None, False, False
        if self.read_in_reset:
            self.read_in_reset = False
            self.rptr = 0
            self.refill = True
            self.read_events = []
            self.read_times = []
            if self.write_in_reset:
                raise RuntimeError(f"{self.name}: read side left reset at edge {k} before its write side")
        sync = constant("sync_stages")
        horizon = t - sync * self.core.period_ps
        visible = bisect.bisect_left(self.write_times, horizon)
        n = visible - self.rptr
        result = fifo_decision(self.refill, n)
        self._read_margin(n, visible, horizon, result)
        refill, consumed, pops, under, over = result
        entry = None
        if pops:
            entry = self.writes[self.rptr + consumed - 1]
        self.rptr += consumed
        self.refill = refill
        if consumed:
            self.read_events.append((t, self.rptr))
            self.read_times.append(t)
        if under:
            self.under += 1
        if over:
            self.over += 1
        return entry, under, over

    def _read_margin(self, n, visible, horizon, result):
        period = self.core.period_ps
        margin = None
        if visible < len(self.write_times) and fifo_decision(self.refill, n + 1) != result:
            margin = (self.write_times[visible] - horizon) / period
        if visible > self.rptr and fifo_decision(self.refill, n - 1) != result:
            gap = (horizon - self.write_times[visible - 1]) / period
            margin = gap if margin is None else min(margin, gap)
        if margin is not None:
            self.margins.add("read decision", self.name, margin)


# APB access timing

def apb_request_time(pclk, setup_index):
    return pclk.edge(setup_index + constant("apb_request"))


def seen_at(clock, time):
    """First edge of clock whose synchronized copy shows an event launched at time."""
    return clock.index_after(time + int(constant("sync_stages") * clock.period_ps))
