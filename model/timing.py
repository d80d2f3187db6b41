"""Clock edges, reset synchronizers, FIFO crossings and APB timing of the block."""

import bisect
import os
import re

CHAINS = 4

# Each grade has its own table in the specification, its own core_clk
# period in whole picoseconds and its number of PA gain states. gen_cases.py
# sets BRX_GRADE, and BRX_SPECIFICATION for a copy of the model that has no
# doc/ beside it.
GRADES = {
    "released": ("Bench timing contract", 1017, 8),
    "fast": ("Bench timing contract of the speed grade", 814, 8),
    "gain16": ("Bench timing contract of the derivative with 16 PA gain states", 1017, 16),
}
GRADE = os.environ.get("BRX_GRADE", "released")
if GRADE not in GRADES:
    raise SystemExit(f"BRX_GRADE={GRADE}: the grades are " + ", ".join(GRADES))
SECTION, CORE_PS, GAIN_STATES = GRADES[GRADE]
SPECIFICATION = os.environ.get("BRX_SPECIFICATION") or os.path.join(
    os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "specification.rst")

# Pipeline constants that the model uses. They are read from the table in the
# specification's bench timing contract, which may hold more rows.
REQUIRED = (
    "tx_decision", "history_write", "history_read", "frame_start", "pop", "residual", "weight_write_end",
    "ctrl_lag", "fcw_lag", "gain_lag", "delay_lag", "sync_stages", "fifo_full_seen", "reset_enter",
    "reset_leave", "apb_request", "apb_core_check", "apb_ack", "apb_ready", "ctrl_settle", "ctrl_ack",
    "weight_answer", "rx_status_lag", "tx_status_lag", "enable_status_lag", "write_status_lag", "bank_clear",
)


class PipelineTableError(Exception):
    pass


def parse_edges(text):
    """An edge count, or a count per chain such as '1 + c' or '14 - 2c'."""
    match = re.fullmatch(r"(\d+)(?:\s*([+-])\s*(\d*)\s*c)?", text)
    if not match:
        return None
    base = int(match.group(1))
    if match.group(2) is None:
        return base
    step = int(match.group(3) or 1) * (1 if match.group(2) == "+" else -1)
    return tuple(base + step * c for c in range(CHAINS))


def load_pipeline(path=SPECIFICATION, section=SECTION):
    """Read the pipeline constants from a bench timing table of the specification."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    heading = [i for i in range(len(lines) - 1)
               if lines[i].strip() == section and re.fullmatch(r"~+", lines[i + 1].strip())]
    if len(heading) != 1:
        raise PipelineTableError(f"{path}: {len(heading)} sections named '{section}', expected one")
    start = heading[0] + 2
    end = next((i for i in range(start, len(lines) - 1)
                if lines[i].strip() and re.fullmatch(r"([-~=^])\1+", lines[i + 1].strip())), len(lines))
    borders = [i for i in range(start, end) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(borders) != 3:
        raise PipelineTableError(f"{path}: the section '{section}' has {len(borders)} table borders, expected 3")
    columns = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]
    if len(columns) != 3:
        raise PipelineTableError(f"{path}: the table in '{section}' has {len(columns)} columns, expected 3")

    table = {}
    problems = []
    name = None
    for number in range(borders[1] + 1, borders[2]):
        line = lines[number]
        if not line.strip():
            continue
        cells = [line[columns[0]:columns[1]].strip(), line[columns[1]:columns[2]].strip(),
                 line[columns[2]:].strip()]
        if not cells[0]:
            if name is None or cells[1]:
                problems.append(f"line {number + 1}: a continuation line without a constant: {line.strip()!r}")
            else:
                value, text = table[name]
                table[name] = (value, f"{text} {cells[2]}")
            continue
        key = re.fullmatch(r"``(\w+)``", cells[0])
        value = parse_edges(cells[1])
        if key is None or value is None:
            problems.append(f"line {number + 1}: cannot read {line.strip()!r}")
            name = None
            continue
        name = key.group(1)
        if name in table:
            problems.append(f"line {number + 1}: {name} is given twice")
        table[name] = (value, cells[2])
    missing = [key for key in REQUIRED if key not in table]
    if missing:
        problems.append("missing rows: " + ", ".join(missing))
    if problems:
        raise PipelineTableError(f"{path}, table in '{section}': " + "; ".join(problems))
    return table


PIPELINE = load_pipeline()
DELIVERED_BANK_CLEAR = load_pipeline(SPECIFICATION, GRADES["released"][0])["bank_clear"][0]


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

    def horizon(self, k, stages):
        """Writes before this time are seen by a decision at edge k through the synchronizer."""
        return self.edge(k) - stages * self.period_ps

    def synchronized(self, t, stages):
        """First edge whose synchronized copy shows an event launched at time t."""
        return self.index_after(t + int(stages * self.period_ps))

    def borrowed(self, k):
        return False

    def synchronous(self, k, stages):
        """A synchronizer that samples at edges k - stages to k runs on scan_clk with its source."""
        return False


class ScheduledClock(Clock):
    """A clock that stops and restarts, with edges counted on across the gaps.

    segments: (first edge in ps, period in fs, stop in ps or None, borrowed),
    in time order. A segment has no rising edge at or after its stop. Edges of
    a borrowed segment come from scan_clk through the test clock mux, so they
    coincide with the edges of every other domain and carry no margin.
    """

    def __init__(self, name, segments):
        self.name = name
        self.segments = []
        first = 0
        for t0, period_fs, stop, borrowed in segments:
            if stop is None:
                count = None
            else:
                count = 0
                while t0 + (count * period_fs) // 1000 < stop:
                    count += 1
            self.segments.append((first, t0, period_fs, count, borrowed))
            if count is None:
                break
            first += count
        super().__init__(name, segments[0][1], segments[0][0])

    def _segment_of_index(self, k):
        for segment in reversed(self.segments):
            if k >= segment[0]:
                return segment
        raise ValueError(f"{self.name}: no edge {k}")

    def edge(self, k):
        first, t0, period_fs, count, _ = self._segment_of_index(k)
        if count is not None and k - first >= count:
            raise ValueError(f"{self.name}: edge {k} lies past the last segment")
        return t0 + ((k - first) * period_fs) // 1000

    def index_after(self, t):
        for first, t0, period_fs, count, _ in self.segments:
            if t < t0:
                return first
            j = ((t - t0) * 1000) // period_fs
            while t0 + (j * period_fs) // 1000 <= t:
                j += 1
            while j > 0 and t0 + ((j - 1) * period_fs) // 1000 > t:
                j -= 1
            if count is None or j < count:
                return first + j
        raise ValueError(f"{self.name}: no edge after {t} ps")

    def horizon(self, k, stages):
        return self.edge(k - stages)

    def synchronized(self, t, stages):
        return self.index_after(t) + stages

    def borrowed(self, k):
        return self._segment_of_index(k)[4]

    def synchronous(self, k, stages):
        return any(self.borrowed(j) for j in range(max(0, k - stages), k + 1))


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
        enforced = [item for item in self.items if item[1] not in WAIVED]
        return min(enforced) if enforced else None

    def violations(self):
        return sorted(item for item in self.items if item[0] < SAFE_MARGIN and item[1] not in WAIVED)

    def waived(self):
        return sorted(item for item in self.items if item[0] < SAFE_MARGIN and item[1] in WAIVED)


# A derivative with a longer bank clear keeps the delivered block's stimulus,
# so an access that the clear holds may acknowledge closer to a pclk edge.
# A FIFO decision at the first or second core edge after a lane or TX reset
# falls is a normal decision by the bench timing contract (reset_enter), so a
# case that places one there on purpose names it and it keeps no margin. The
# fall itself lies 0.3 ns before the edge, clear of it in the bench.
WAIVED = ("acknowledge into pclk after the longer bank clear", "pop placed against reset")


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
        self.stale_pops = []
        self.crowded = []
        self.borrowed_decisions = []
        self.against_reset = {}
        self.against_reset_made = []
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
            horizon = self.writer.horizon(k, sync)
            seen = bisect.bisect_left(self.read_times, horizon)
            consumed = self.read_events[seen - 1][1] if seen else 0
            stored = len(self.writes) - consumed
            full = constant("fifo_full_seen")
            if stored >= full - 1 and not self.writer.synchronous(k, sync):
                self._full_margin(stored, seen, horizon)
            if stored >= full:
                self.dropped.append(k)
                continue
            # The write side's limit is above the memory depth, so an unread
            # entry can be overwritten. That is recorded here, and a pop of one
            # is a fault of the case.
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
        if not self.refill and not self.core.borrowed(k):
            # A core reset clears the residual path too, so only a lane or TX reset can split a frame.
            kind = "pop placed against reset" if k in self.against_reset else "pop against reset"
            for enter in self.read_domain.entries(skip=("core_rst_n",)):
                if abs(k - enter) < 16:
                    self.margins.add(kind, self.name, (k - enter) if k >= enter else (enter - k - 1))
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
        horizon = self.core.horizon(k, sync)
        visible = bisect.bisect_left(self.write_times, horizon)
        n = visible - self.rptr
        result = fifo_decision(self.refill, n)
        if not self.core.synchronous(k, sync):
            self._read_margin(n, visible, horizon, result)
        # The RTL asserts that a decision never sees more entries than the memory holds.
        if n > self.DEPTH:
            self.crowded.append((k, n))
        refill, consumed, pops, under, over = result
        entry = None
        if pops:
            index = self.rptr + consumed - 1
            entry = self.writes[index]
            if bisect.bisect_left(self.write_times, t) > index + self.DEPTH:
                self.stale_pops.append((k, index))
        if k in self.against_reset:
            self.against_reset_made.append((k, self.against_reset[k], self.edge_after_fall(k), entry))
        if self.core.borrowed(k):
            action = "over" if over else "under" if under else "pop" if pops else "wait"
            self.borrowed_decisions.append((k, n, action, entry[0] if entry else None))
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

    def edge_after_fall(self, k):
        """Which core edge after the nearest lane or TX reset fall edge k is, 0 for one before it."""
        enters = [enter for enter in self.read_domain.entries(skip=("core_rst_n",)) if abs(k - enter) < 16]
        if not enters:
            return None
        enter = min(enters, key=lambda e: abs(k - e))
        return constant("reset_enter") - (enter - k)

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
    return clock.synchronized(time, constant("sync_stages"))
