"""The whole block on the beat grid: TX path, history, four chains, registers."""

import heapq

import arith
from arith import N_SLICE, N_TONE, N_WEIGHT
from timing import (DELIVERED_BANK_CLEAR, GAIN_STATES, AsyncFifo, Clock, Margins, ResetDomain, ResetLine, ScheduledClock,
                    constant, seen_at)

N_CHAIN = 4
N_GAIN = 8
RESET_NAMES = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n", "apb_presetn"]

ID_VALUE = 0x42525831
REG_ID, REG_GAIN, REG_STATUS, REG_WADDR, REG_WDATA0, REG_WDATA1 = 0x000, 0x004, 0x008, 0x010, 0x014, 0x018


def decode(addr):
    """Return (register, chain, tone) or None for an unmapped address."""
    if addr & 3:
        return None
    if addr in (REG_ID, REG_GAIN, REG_STATUS, REG_WADDR, REG_WDATA0, REG_WDATA1):
        return addr, None, None
    if 0x100 <= addr < 0x200:
        chain = (addr - 0x100) // 0x40
        offset = (addr - 0x100) % 0x40
        if offset == 0:
            return "ctrl", chain, None
        if offset == 4:
            return "delay", chain, None
        if 8 <= offset <= 0x24:
            return "fcw", chain, (offset - 8) // 4
    return None


# The derivative with 16 PA gain states holds a 4-bit gain state and a 7-bit
# weight address, and reads its own ID. The constants are set again here, and
# not where they are first given, because the TX I/Q swap patch edits those
# lines.
N_GAIN = GAIN_STATES
WEIGHT_ADDRESS_MASK = 8 * N_GAIN - 1
WADDR_MASK = 0x3300 | WEIGHT_ADDRESS_MASK
if N_GAIN == 16:
    ID_VALUE = 0x42525833


def scheduled(scenario, name, period_fs, t0):
    """The clock that a domain sees, through the test clock mux where the case switches scan_mode."""
    segments = getattr(scenario, "schedules", {}).get(name)
    if segments:
        return ScheduledClock(name, segments)
    return Clock(name, period_fs, t0)


class Access:
    """One APB access of a scenario. check: exact, either or mask."""

    def __init__(self, start_ns, write, addr, data=0, strobe=0xF, check="exact", other=0, mask=0xFFFFFFFF,
                 timed=True, anchored=False, cycles=False, after_clear=False, tight=None):
        self.start_ns = start_ns
        self.write = write
        self.addr = addr
        self.data = data
        self.strobe = strobe
        self.check = check
        self.other = other
        self.mask = mask
        self.timed = timed
        self.anchored = anchored
        self.cycles = cycles
        self.after_clear = after_clear
        self.tight = tight
        self.clear_plan()

    def clear_plan(self):
        """Forget the outcome of an earlier pass, since placement moves the access."""
        self.setup = None
        self.done = None
        self.exec_edge = None
        self.error = None
        self.read_value = None
        self.abandoned = False
        self.core_access = False
        self.waited = False
        self.weight_macro = False
        self.ack_edge = None


class Chain:
    def __init__(self):
        self.enable = 0
        self.mu = 0
        self.gain = 0
        self.gain_since = 0
        self.phases = [0] * N_TONE
        self.fcw = [0] * N_TONE
        self.taps = [0, 0, 0, 0]
        self.banks = [[[(0, 0)] * N_WEIGHT for _ in range(N_SLICE)] for _ in range(N_GAIN)]
        self.recent = []
        self.frames = {}
        self.enable_log = [(0, 0)]
        self.last_write_edge = -1


class Block:
    def __init__(self, scenario, enforce=True):
        self.sc = scenario
        self.margins = Margins(enforce)
        self.core = scheduled(scenario, "core_clk", scenario.core_period_ps * 1000, scenario.core_t0)
        self.rx_clocks = [scheduled(scenario, f"rx_clk{c}", *scenario.rx_clock[c]) for c in range(N_CHAIN)]
        self.tx_clock = scheduled(scenario, "tx_clk", *scenario.tx_clock)
        self.pclk = scheduled(scenario, "pclk", scenario.pclk_period_ps * 1000, scenario.pclk_t0)
        self.lines = [ResetLine(name) for name in RESET_NAMES]
        for which, level, time in scenario.resets:
            if which < len(RESET_NAMES):
                self.lines[which].add(level, time)
        core_line = self.lines[0]
        self.core_domain = ResetDomain(self.core, [core_line])
        self.core_in_pclk = ResetDomain(self.pclk, [core_line])
        self.apb_domain = ResetDomain(self.pclk, [self.lines[6]])
        self.tx_fifo = AsyncFifo("tx", self.tx_clock, self.core, scenario.tx_records,
                                 ResetDomain(self.tx_clock, [core_line, self.lines[5]]),
                                 ResetDomain(self.core, [core_line, self.lines[5]]), self.margins)
        self.rx_fifos = [AsyncFifo(f"rx{c}", self.rx_clocks[c], self.core, scenario.rx_records[c],
                                   ResetDomain(self.rx_clocks[c], [core_line, self.lines[1 + c]]),
                                   ResetDomain(self.core, [core_line, self.lines[1 + c]]), self.margins)
                         for c in range(N_CHAIN)]
        for fifo in [self.tx_fifo] + self.rx_fifos:
            fifo.read_domain.hold_for_writer(fifo.write_domain)
            fifo.against_reset = getattr(scenario, "pops_against_reset", {}).get(fifo.name, {})
        self.epochs = []
        ranges = self.core_domain.ranges
        for i, (_, leave, *_rest) in enumerate(ranges):
            if leave is None:
                continue
            end = ranges[i + 1][0] if i + 1 < len(ranges) else None
            self.epochs.append((leave, end))
        self.residuals = [[] for _ in range(N_CHAIN)]
        self.trace = [dict() for _ in range(N_CHAIN)]
        self.tx_trace = {}
        self.sticky_log = []
        self.upper_loads = []
        self.upper_words = []
        self.heap = []
        self.sequence = 0

    # helpers

    def epoch_of(self, k):
        for start, end in self.epochs:
            if k >= start and (end is None or k < end):
                return start, end
        return None

    def push(self, edge, priority, action, *args):
        self.sequence += 1
        heapq.heappush(self.heap, (edge, priority, self.sequence, action, args))

    def frame_start_after(self, k_eff, c):
        """First frame start of chain c at or after edge k_eff, within its epoch."""
        epoch = self.epoch_of(k_eff)
        if epoch is None:
            return None, None
        start, end = epoch
        offset = constant("frame_start", c)
        b = max(0, -(-(k_eff - start - offset) // 8))
        return start + 8 * b + offset, start + 8 * (b - 1) + offset if b > 0 else None

    def tight_edge(self, index, where, access, t_request, exec_edge, target):
        """Record whether an access placed on purpose at zero margin reaches the core at the target edge.

        The request must also cross clear of the synchronizer's sampling edge,
        so that the edge is exact in the bench.
        """
        period = self.core.period_ps
        seen = t_request + constant("sync_stages") * period
        clearance = (self.core.edge(exec_edge) - seen) / period
        ok = exec_edge == target and 0.2 <= clearance <= 0.8
        self.tight.append((index, where, access.tight, exec_edge, target, clearance, ok))

    def takeup_margin(self, kind, where, t_request, lag, frame_edge, previous_edge):
        period = self.core.period_ps
        seen = t_request + constant("sync_stages") * period
        margin = (self.core.edge(frame_edge) - lag * period - seen) / period
        if previous_edge is not None:
            margin = min(margin, (seen - (self.core.edge(previous_edge) - lag * period)) / period)
        self.margins.add(kind, where, margin)

    # APB schedule

    def schedule_apb(self):
        self.conflicts = []
        self.tight = []
        self.shadow_epoch = None
        for access in self.sc.apb:
            access.clear_plan()
        previous_done = None
        for index, access in enumerate(self.sc.apb):
            start = access.start_ns * 1000
            guard = 3 * self.sc.pclk_period_ps
            if previous_done is not None and self.pclk.edge(previous_done) + guard >= start:
                if access.timed:
                    self.conflicts.append(index)
                p0 = max(previous_done, self.pclk.index_at_or_after(start))
            else:
                p0 = self.pclk.index_at_or_after(start)
                if previous_done is not None and p0 <= previous_done:
                    p0 = previous_done + 1
            while self.lines[6].low_intervals() and self._apb_reset_low(self.pclk.edge(p0)):
                p0 += 1
            access.setup = p0
            self._plan_access(index, access)
            previous_done = access.done

    def _apb_reset_low(self, t):
        for fall, rise in self.lines[6].low_intervals():
            if fall <= t and (rise is None or t < rise):
                return True
        return False

    def _plan_access(self, index, access):
        p0 = access.setup
        where = f"APB {index} at {access.start_ns} ns"
        target = decode(access.addr)
        pclk_error = (target is None or (access.write and (access.strobe != 0xF or access.addr == REG_ID)))
        if pclk_error or (target[0] == REG_ID and not access.write):
            access.error = pclk_error
            access.read_value = ID_VALUE if not pclk_error else 0
            access.done = p0 + 2
            self._check_abandon(access, access.done)
            return
        check_edge = p0 + constant("apb_core_check")
        if self.core_in_pclk.in_reset(check_edge):
            self._pclk_reset_margin(where, check_edge)
            access.error = True
            access.read_value = 0
            access.done = p0 + 2
            self._check_abandon(access, access.done)
            return
        request_edge = p0 + constant("apb_request")
        while self.apb_domain.in_reset(request_edge):
            request_edge += 1
        t_request = self.pclk.edge(request_edge)
        self._check_abandon(access, request_edge + 8)
        exec_edge = seen_at(self.core, t_request)
        epoch = self.epoch_of(exec_edge)
        if access.abandoned and (self._apb_reset_low(t_request) or epoch is None
                                 or (epoch[1] is not None and exec_edge + 16 >= epoch[1])):
            access.done = request_edge
            return
        if epoch is None:
            raise RuntimeError(f"{self.sc.name}: {where} reaches the core while it is in reset")
        cleared = epoch[0] + constant("bank_clear")
        access.waited = exec_edge < cleared
        if access.waited:
            self.margins.add("request against the bank clear", where, cleared - exec_edge - 1)
        if access.tight == "cleared":
            self.tight_edge(index, where, access, t_request, exec_edge, cleared)
        exec_edge = max(exec_edge, cleared)
        access.exec_edge = exec_edge
        access.core_access = True
        ack_edge = exec_edge + constant("apb_ack")
        kind = target[0]
        # Shadow copies of WADDR and the enables, in access order, give the
        # weight accesses their chain and whether they are refused.
        if self.shadow_epoch != epoch:
            self.shadow_epoch = epoch
            self.shadow_waddr = 0
            self.shadow_enable = [0] * N_CHAIN
        if access.write and kind == REG_WADDR:
            self.shadow_waddr = access.data & 0x333F
        if access.write and kind == "ctrl":
            self.shadow_enable[target[1]] = access.data & 1
        if kind == REG_STATUS and access.tight is not None:
            _, bit, event_edge = access.tight
            self.tight_edge(index, where, access, t_request, exec_edge, event_edge - 1)
        if kind in (REG_WDATA0, REG_WDATA1):
            chain = (self.shadow_waddr >> 12) & 3
            refused = ((self.shadow_waddr >> 8) & 3) >= N_SLICE or self.shadow_enable[chain]
            macro = (kind == REG_WDATA0) != access.write
            if macro and not refused:
                access.weight_macro = True
                ack_edge = exec_edge + constant("weight_answer", chain)
        if access.write and kind in ("ctrl", "fcw", "delay", REG_GAIN):
            recorded = len(self.margins.items)
            ack_edge = self._plan_setting(index, where, access, target, t_request, exec_edge, ack_edge)
            # A request held by the bank clear is accepted at the clear's end,
            # an exact edge, so its take-up has no crossing margin to keep. One
            # placed on that edge on purpose keeps none either.
            if access.waited or access.tight == "cleared":
                del self.margins.items[recorded:]
        if epoch[1] is not None and ack_edge + 8 >= epoch[1]:
            raise RuntimeError(f"{self.sc.name}: {where} is cut by the core reset")
        access.ack_edge = ack_edge
        access.done = seen_at(self.pclk, self.core.edge(ack_edge)) + constant("apb_ready") - 1
        # The bench checks the length of this access, so its acknowledge must
        # cross to pclk clear of the synchronizer's sampling edge.
        if access.cycles and not self.core.borrowed(ack_edge):
            sampled = self.core.edge(ack_edge) + constant("sync_stages") * self.pclk.period_ps
            longer = access.waited and constant("bank_clear") > DELIVERED_BANK_CLEAR
            self.margins.add("acknowledge into pclk" + (" after the longer bank clear" if longer else ""), where,
                             self.pclk.distance_to_edge(sampled) / self.core.period_ps)
        self.push(exec_edge, 0, self.apb_core, index, access, target)

    def _pclk_reset_margin(self, where, check_edge):
        for enter, leave, *_ in self.core_in_pclk.ranges:
            if enter <= check_edge and (leave is None or check_edge < leave):
                edges = min(check_edge - enter + 1, (leave - check_edge) if leave is not None else 99)
                self.margins.add("APB core reset view", where, edges * self.pclk.period_ps / self.core.period_ps)

    def _check_abandon(self, access, last_edge):
        for fall, rise in self.lines[6].low_intervals():
            if fall == 0:
                continue
            if self.pclk.edge(access.setup) <= fall <= self.pclk.edge(last_edge):
                access.abandoned = True

    def _plan_setting(self, index, where, access, target, t_request, exec_edge, ack_edge):
        kind, chain, tone = target
        if kind == REG_GAIN:
            lag = constant("gain_lag")
            for c in range(N_CHAIN):
                frame, previous = self.frame_start_after(exec_edge + lag, c)
                self.takeup_margin("gain take-up", f"{where} chain {c}", t_request, lag, frame, previous)
            return ack_edge
        if kind == "delay":
            lag = constant("delay_lag")
            start, _ = self.epoch_of(exec_edge)
            b = max(0, -(-(exec_edge + lag - start) // 8))
            frame = start + 8 * b
            previous = frame - 8 if b > 0 else None
            if access.tight == "miss":
                # one edge too late for the beat start before the take-up
                self.tight_edge(index, where, access, t_request, exec_edge, previous - lag + 1)
            elif access.tight == "make":
                # just in time for the take-up
                self.tight_edge(index, where, access, t_request, exec_edge, frame - lag)
            else:
                self.takeup_margin("delay take-up", where, t_request, lag, frame, previous)
            return ack_edge
        lag = constant("ctrl_lag" if kind == "ctrl" else "fcw_lag")
        frame, previous = self.frame_start_after(exec_edge + lag, chain)
        self.takeup_margin(f"{kind} take-up", where, t_request, lag, frame, previous)
        if kind == "ctrl":
            return max(exec_edge + constant("ctrl_settle"), frame + constant("ctrl_ack"))
        return ack_edge

    # core-side register access

    def apb_core(self, index, access, target):
        k = access.exec_edge
        kind, chain, tone = target
        st = self.state
        value = access.data
        if kind == REG_GAIN:
            if access.write:
                st.gain_log.append((k + constant("gain_lag"), value & 7))
                st.gain_reg = value & 7
            access.read_value = st.gain_reg
        elif kind == REG_STATUS:
            if access.tight is None:
                self._status_margin(index, k)
            if access.write:
                access.read_value = 0
                st.sticky &= ~(value & 0x3FF)
            else:
                access.read_value = st.sticky | (self.drained_bits(k) << 16)
        elif kind == REG_WADDR:
            if access.write:
                st.waddr = value & WADDR_MASK
            access.read_value = st.waddr
        elif kind in (REG_WDATA0, REG_WDATA1):
            chain = (st.waddr >> 12) & 3
            slc = (st.waddr >> 8) & 3
            address = st.waddr & WEIGHT_ADDRESS_MASK
            self._weight_margin(index, k, chain)
            if slc >= N_SLICE or st.ctrl[chain] & 1:
                access.error = True
                access.read_value = 0
                return
            if access.weight_macro and not self.drained(chain, k):
                raise RuntimeError(f"{self.sc.name}: APB {index} waits for chain {chain} to drain")
            if access.write and kind == REG_WDATA0:
                st.staged = value
                access.read_value = 0
            elif access.write:
                word = (value << 32) | st.staged
                banks = self.chains[chain].banks
                if address >= 64:
                    twin = arith.pack64(*banks[(address >> 3) - 8][slc][address & 7])
                    self.upper_loads.append((chain, slc, address, word == twin))
                banks[address >> 3][slc][address & 7] = arith.unpack64(word)
                access.read_value = 0
            elif kind == REG_WDATA0:
                word = arith.pack64(*self.chains[chain].banks[address >> 3][slc][address & 7])
                st.held = word >> 32
                access.read_value = word & 0xFFFFFFFF
            else:
                access.read_value = st.held
        elif kind == "ctrl":
            if access.write:
                st.ctrl[chain] = value & 0x1F01
                st.ctrl_log[chain].append((k + constant("ctrl_lag"), st.ctrl[chain]))
            access.read_value = st.ctrl[chain]
        elif kind == "delay":
            if access.write:
                st.delay[chain] = value & 0xFF
                st.delay_log[chain].append((k + constant("delay_lag"), st.delay[chain]))
            access.read_value = st.delay[chain]
        elif kind == "fcw":
            if access.write:
                st.fcw[chain][tone] = value & 0xFFFFFF
                st.fcw_log[chain].append((k + constant("fcw_lag"), tone, st.fcw[chain][tone]))
            access.read_value = st.fcw[chain][tone]
        # The GAIN lines above keep three state bits, since the TX I/Q swap
        # patch edits them in place, so the derivative's fourth is put back here.
        if kind == REG_GAIN and access.write and N_GAIN > 8:
            st.gain_reg = value & (N_GAIN - 1)
            st.gain_log[-1] = (st.gain_log[-1][0], st.gain_reg)
        if access.error is None:
            access.error = False
        if access.write:
            access.read_value = 0

    def _status_margin(self, index, k):
        for edge, _bit in self.sticky_log:
            distance = abs(edge - k)
            if distance < 16:
                self.margins.add("STATUS against an event", f"APB {index}", distance - 0.5)
        for c in range(N_CHAIN):
            for edge in self.drain_changes(c):
                distance = abs(edge - k)
                if distance < 16:
                    self.margins.add("STATUS against drain", f"APB {index} chain {c}", distance - 0.5)

    def _weight_margin(self, index, k, chain):
        for edge in self.drain_changes(chain):
            distance = abs(edge - k)
            if distance < 16:
                self.margins.add("weight access against drain", f"APB {index}", distance - 0.5)

    def enabled_at(self, c, k):
        value = 0
        for edge, enable in self.chains[c].enable_log:
            if edge <= k:
                value = enable
        return value

    def drained(self, c, k):
        """The drained bit of chain c as a register access at edge k sees it."""
        return (not self.enabled_at(c, k - constant("enable_status_lag"))
                and k >= self.chains[c].last_write_edge + constant("write_status_lag"))

    def drain_changes(self, c):
        chain = self.chains[c]
        return ([edge + constant("enable_status_lag") for edge, _ in chain.enable_log[1:]]
                + [chain.last_write_edge + constant("write_status_lag")])

    def drained_bits(self, k):
        return sum(1 << c for c in range(N_CHAIN) if self.drained(c, k))

    # the run

    def run(self):
        self.state = None
        self.chains = [Chain() for _ in range(N_CHAIN)]
        self.schedule_apb()
        for start, end in self.epochs:
            self.push(start, -1, self.epoch_begin, start, end)
        end_edge = self.core.index_after(self.sc.end_ns * 1000)
        while self.heap:
            edge, _priority, _seq, action, args = heapq.heappop(self.heap)
            if edge > end_edge:
                break
            action(edge, *args) if action != self.apb_core else action(*args)
        for fifo in [self.tx_fifo] + self.rx_fifos:
            fifo.catch_up(self.sc.end_ns * 1000)
        return self

    def epoch_begin(self, edge, start, end):
        if self.state is not None:
            self.upper_words.append((edge, [sum(1 for gain in range(8, N_GAIN) for row in chain.banks[gain]
                                                for weight in row if weight != (0, 0))
                                            for chain in self.chains]))
        self.state = RegisterState()
        self.chains = [Chain() for _ in range(N_CHAIN)]
        self.epoch = (start, end)
        self.words = {}
        self.push(start, 1, self.beat, 0)

    def beat(self, edge, b):
        start, end = self.epoch
        if end is not None and edge >= end:
            return
        st = self.state
        x = 0
        entry, under, over = self.tx_fifo.decide(edge + constant("tx_decision"))
        if entry is not None:
            x = entry[2]
            self.tx_trace[entry[0]] = b
        decision = edge + constant("tx_decision")
        if under:
            self._sticky(decision + constant("tx_status_lag"), 8)
        if over:
            self._sticky(decision + constant("tx_status_lag"), 9)
        self.words[b + 1] = arith.history_word(x)
        self.words.pop(b - 300, None)
        if b == 0:
            self.words[0] = 0
        for c in range(N_CHAIN):
            while st.delay_log[c] and st.delay_log[c][0][0] <= edge:
                st.delay_now[c] = st.delay_log[c].pop(0)[1]
            d = st.delay_now[c]
            word = 0 if b < d else self.words[b - d]
            self.push(edge + constant("frame_start", c), 1, self.frame_start, c, b, word)
        self.push(edge + 8, 1, self.beat, b + 1)

    def _sticky(self, edge, bit):
        """Set a sticky bit at the edge at which the register block takes the event."""
        self.sticky_log.append((edge, bit))
        self.push(edge, -1, self._set_sticky, bit)

    def _set_sticky(self, edge, bit):
        start, end = self.epoch
        if end is not None and edge >= end:
            return
        self.state.sticky |= 1 << bit

    def frame_start(self, edge, c, b, word):
        start, end = self.epoch
        if end is not None and edge >= end:
            return
        st = self.state
        ch = self.chains[c]
        while st.ctrl_log[c] and st.ctrl_log[c][0][0] <= edge:
            value = st.ctrl_log[c].pop(0)[1]
            enable = value & 1
            if enable != ch.enable:
                ch.enable_log.append((edge, enable))
            ch.enable = enable
            ch.mu = (value >> 8) & 0x1F
        while st.fcw_log[c] and st.fcw_log[c][0][0] <= edge:
            _, tone, value = st.fcw_log[c].pop(0)
            ch.fcw[tone] = value
        gain = st.gain_now(edge)
        if gain != ch.gain and b - ch.gain_since >= 3:
            ch.gain = gain
            ch.gain_since = b
        ch.taps = [word] + ch.taps[:3]
        refs = arith.references(ch.taps, ch.phases)
        ch.phases = [(p + f) & 0xFFFFFF for p, f in zip(ch.phases, ch.fcw)]
        pop_edge = start + 8 * b + constant("pop", c)
        self.push(pop_edge, 1, self.pop, c, b, refs, ch.enable, ch.mu, ch.gain, edge)

    def pop(self, edge, c, b, refs, enable, mu, gain, frame_edge):
        start, end = self.epoch
        if end is not None and edge >= end:
            return
        entry, under, over = self.rx_fifos[c].decide(edge)
        if under:
            self._sticky(edge + constant("rx_status_lag"), c)
        if over:
            self._sticky(edge + constant("rx_status_lag"), 4 + c)
        ch = self.chains[c]
        ch.recent = [item for item in ch.recent if item[0] >= b - 2]
        # A disabled frame clears the forwarding in its own update slot, which
        # comes after the last update of the frames before it.
        if not enable:
            ch.recent = []
        if entry is None or not entry[1]:
            return
        record, _, sample = entry
        if enable:
            weights = []
            for s in range(N_SLICE):
                row = []
                for k in range(N_WEIGHT):
                    value = ch.banks[gain][s][k]
                    for frame, g, old in sorted(ch.recent):
                        if g == gain and (s, k) in old:
                            value = old[(s, k)]
                            break
                    row.append(value)
                weights.append(row)
            y = arith.mac(weights, refs)
        else:
            y = (0, 0)
        e = arith.residual(sample, y)
        out_edge = edge + constant("residual")
        if end is not None:
            self.margins.add("residual against core reset", f"chain {c} frame {b}",
                             (end - out_edge - 1) if out_edge < end else (out_edge - end))
            if out_edge >= end:
                return
        self.residuals[c].append(arith.pack32(*e))
        self.trace[c][record] = (b, refs, enable)
        if enable:
            old = {}
            for s in range(N_SLICE):
                for k in range(N_WEIGHT):
                    old[(s, k)] = ch.banks[gain][s][k]
                    ch.banks[gain][s][k] = arith.lms_step(ch.banks[gain][s][k], e, refs[s][k], mu)
            ch.recent.append((b, gain, old))
            ch.last_write_edge = frame_edge + constant("weight_write_end")


class RegisterState:
    def __init__(self):
        self.gain_reg = 0
        self.gain_log = []
        self.gain_value = 0
        self.sticky = 0
        self.waddr = 0
        self.staged = 0
        self.held = 0
        self.ctrl = [0] * N_CHAIN
        self.ctrl_log = [[] for _ in range(N_CHAIN)]
        self.delay = [0] * N_CHAIN
        self.delay_log = [[] for _ in range(N_CHAIN)]
        self.delay_now = [0] * N_CHAIN
        self.fcw = [[0] * N_TONE for _ in range(N_CHAIN)]
        self.fcw_log = [[] for _ in range(N_CHAIN)]

    def gain_now(self, edge):
        while self.gain_log and self.gain_log[0][0] <= edge:
            self.gain_value = self.gain_log.pop(0)[1]
        return self.gain_value
