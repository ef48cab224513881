# Slice model with timing estimates

from dataclasses import dataclass, field as dataclass_field

import numpy as np

import formats as fmt
import lane
import longcode
import update

CORE_NS = 0.943
SMP_NS = 8.138
SMP_FIRST_EDGE_NS = 1.337

PASS_CYCLES = 260
FRAME_BLOCKS = 150
EARLY_BLOCKS = 74
SWEEP_CYCLES = 256
BLOCK_BEATS = 1024
MARGIN = 100

# Estimate windows, in core cycles
BEAT_TOLERANCE = 12
WORD_WRITE_DELAY = (3, 10)
ROUND_DELAY = (3, 27)
ROUND_LEAD = (-27, -11)
FINGER_READ = (-80, 0)
WRITE_BACK = (256, 900)
BLOCK_READY = (270, 320)
PASS_END = 320
SWEEP_END = (2, 300)
SMP_RELEASE = (2, 4)
RX_BEAT = 1
CTX_ACCEPT = (1, 3)
CTX_APPLY = (1, 4)
REPORT_DELAY = (1, 6)
HEADER_DELAY = (1, 4)
SLOW_RATE = 3.3
LIGHT_RATE = 1.2
SETUP_CYCLES = 4
STREAM_READ = 4
CHAIN_ACCEPT = (1, 2)

# Event kinds of the case files
EV_CORE_LOW = 1
EV_CORE_HIGH = 2
EV_SMP_LOW = 3
EV_SMP_HIGH = 4
EV_SYM_LOW = 5
EV_SYM_HIGH = 6
EV_RPT_LOW = 7
EV_RPT_HIGH = 8
EV_END = 12
EV_MARK = 13
EV_TEST_MODE = 14


class MarginError(Exception):
    pass


@dataclass(frozen=True)
class Span:
    lo: float
    hi: float

    @staticmethod
    def at(value):
        return Span(value, value)

    def __add__(self, delta):
        if isinstance(delta, tuple):
            return Span(self.lo + delta[0], self.hi + delta[1])
        return Span(self.lo + delta, self.hi + delta)

    @property
    def mid(self):
        return (self.lo + self.hi) / 2

    def __repr__(self):
        return f"[{self.lo:.0f}..{self.hi:.0f}]"


def later(a, b):
    return Span(max(a.lo, b.lo), max(a.hi, b.hi))


def before(a, b, what, margin=MARGIN):
    """True if a is surely before b, False if surely after, else the case is too close to call."""
    if a.hi + margin <= b.lo:
        return True
    if b.hi + margin <= a.lo:
        return False
    raise MarginError(f"{what}: {a} against {b} is within {margin} cycles")


def core_clock(period_ns=CORE_NS):
    """Period and first rising edge of core_clk in ns, as the testbench draws them.

    The testbench rounds the period and its high phase to whole picoseconds, so a period of
    0.8138 ns runs at 0.814 ns, with the first rising edge at 0.407 ns.
    """
    period_ps = sv_round(period_ns * 1000.0)
    high_ps = sv_round(period_ns * 500.0)
    return period_ps / 1000.0, (period_ps - high_ps) / 1000.0


def sv_round(value):
    return int(np.floor(value + 0.5))


def core_cycle_of_smp_edge(edge, period_ns=CORE_NS):
    period, first_edge = core_clock(period_ns)
    return (SMP_FIRST_EDGE_NS + SMP_NS * edge - first_edge) / period


def smp_edge_after_cycle(cycle, period_ns=CORE_NS):
    period, first_edge = core_clock(period_ns)
    time_ns = first_edge + period * (cycle + 0.5)
    return int(np.ceil((time_ns - SMP_FIRST_EDGE_NS) / SMP_NS))


@dataclass
class Stimulus:
    lanes: int
    release: int
    samples: list            # (gap, tuser, data)
    packets: list            # (cycle, tlast, data)
    events: list             # (cycle, kind, arg)
    core_ns: float = CORE_NS
    symmetric: bool = True   # -32,768 leaves sym_ as -32,767


@dataclass
class Block:
    number: int
    marker_beat: int
    frame: bool
    cbi: int
    words: list = dataclass_field(default_factory=list)     # word write spans
    data: np.ndarray = None                                 # (1024, 2) complex samples
    clean: bool = True
    aligned_at: int = None


@dataclass
class Pass:
    round_index: int
    index: int
    user: int
    k: int
    start: Span
    cancelled: bool = False
    cancelled_at: float = None
    killed: bool = False
    fingers: list = None
    user_context: fmt.UserContext = None
    weighted: np.ndarray = None


@dataclass
class Round:
    index: int
    block: int
    cbi: int
    start: Span
    passes: list = dataclass_field(default_factory=list)

    @property
    def end(self):
        ran = [p for p in self.passes if not p.cancelled]
        if not ran:
            return self.start
        return ran[-1].start + PASS_END


@dataclass
class Report:
    time: Span
    order: int
    beats: list
    what: str
    optional: bool = False
    packet: int = 0


@dataclass
class SymbolBlock:
    round_index: int
    user: int
    claim: Span
    ready: Span
    block_index: int
    cbi: int
    node_set: int
    entries_i: np.ndarray = None
    entries_q: np.ndarray = None
    passes_i: list = None
    passes_q: list = None
    dropped: bool = False
    presented: Span = None
    done: Span = None
    beats: list = None
    optional: bool = False
    cut: bool = False


class SliceModel:
    def __init__(self, stimulus):
        self.stim = stimulus
        self.lanes = stimulus.lanes
        self.passes_per_user = 8 // self.lanes
        self.users = 32 * self.lanes
        self.log = []
        self.resets = self._resets()
        self.user_blocks_cache = None

        # The pass-0 fetch waits while the receiver holds a command for the round's block, so
        # the setups that wait for a round all reach pass 0.
        self.held_ahead = {}
        self.chain_open = {}
        self.chain_length = {}

        # ROUND_DELAY and ROUND_LEAD hold at four lanes. The round lead grows by SETUP_CYCLES
        # a lane, to make room for those setups.
        later_start = SETUP_CYCLES * (self.lanes - 4)
        self.round_delay = (ROUND_DELAY[0] + later_start, ROUND_DELAY[1] + later_start)
        self.round_lead = (ROUND_LEAD[0] - later_start, ROUND_LEAD[1] - later_start)

    # Resets and port events

    def _resets(self):
        resets = []
        low = {}
        for cycle, kind, _ in sorted(self.stim.events):
            if kind in (EV_CORE_LOW, EV_SMP_LOW):
                low[kind] = cycle
            elif kind in (EV_CORE_HIGH, EV_SMP_HIGH):
                start = low.pop(kind - 1)
                resets.append(("core" if kind == EV_CORE_HIGH else "smp", start, cycle))
        return resets

    def core_resets(self):
        return [(start, end) for name, start, end in self.resets if name == "core"]

    def last_core_reset_before(self, time):
        found = None
        for start, end in self.core_resets():
            if start <= time:
                found = (start, end)
        return found

    def sample_resets(self):
        return [(start, end) for name, start, end in self.resets if name == "smp"]

    def sample_sweeps(self):
        """Span of each sample reset's context sweep.

        The sweep starts once the sample reset is released in the core and the running pass
        of the round that the reset stopped is written back, and lasts SWEEP_CYCLES.
        """
        sweeps = []
        for start, end in self.sample_resets():
            begin = Span.at(end) + SMP_RELEASE
            for round_ in self.rounds:
                ran = [p for p in round_.passes if not p.cancelled]
                if ran and round_.start.lo < start:
                    begin = later(begin, ran[-1].start + WRITE_BACK)
            sweeps.append((start, begin, begin + SWEEP_CYCLES))
        return sweeps

    # Sample stream as the testbench drives it

    def stream_times(self):
        """Transfer cycle of every sample beat, and the beats that a reset may have lost."""
        blocked = []
        for name, start, end in self.resets:
            first = smp_edge_after_cycle(start, self.stim.core_ns)
            last = smp_edge_after_cycle(end, self.stim.core_ns) + 1
            blocked.append((first, last, start, end))

        times = []
        uncertain = set()
        edge = smp_edge_after_cycle(self.stim.release, self.stim.core_ns) + 2
        previous = None
        for beat, (gap, _, _) in enumerate(self.stim.samples):
            if previous is not None:
                edge = previous + gap
            moved = True
            while moved:
                moved = False
                for first, last, _, _ in blocked:
                    if first <= edge <= last:
                        edge = last + 1
                        moved = True
            previous = edge
            cycle = core_cycle_of_smp_edge(edge, self.stim.core_ns)
            times.append(cycle)

            # beats that reach the FIFO just before a reset may be lost with it
            for _, _, start, _ in blocked:
                if start - 20 <= cycle <= start + 2:
                    uncertain.add(beat)
        return times, uncertain

    # Time base: blocks, alignment and rounds

    def timebase(self):
        times, uncertain = self.stream_times()
        reset_points = sorted(start for _, start, _ in self.resets)
        blocks = []
        current = None
        aligned_at = None
        cbi = None
        next_reset = 0
        self.beat_times = times

        for beat, (gap, tuser, data) in enumerate(self.stim.samples):
            time = times[beat]

            # a reset clears the word assembly and the alignment
            while next_reset < len(reset_points) and reset_points[next_reset] <= time:
                if current is not None:
                    current.clean = False
                current = None
                aligned_at = None
                next_reset += 1

            if tuser & 3:
                frame = bool(tuser & 2)
                if frame:
                    cbi = 0
                elif cbi is not None:
                    cbi = (cbi + 1) % FRAME_BLOCKS
                current = Block(number=len(blocks), marker_beat=beat, frame=frame, cbi=cbi,
                                data=np.zeros((BLOCK_BEATS, 2), dtype=np.complex128))
                blocks.append(current)
                if frame and aligned_at is None:
                    aligned_at = current.number
                current.aligned_at = aligned_at
            if current is None:
                continue
            if beat in uncertain:
                current.clean = False

            position = beat - current.marker_beat
            if position >= BLOCK_BEATS:
                continue
            current.data[position, 0] = to_signed8(data & 0xFF) + 1j * to_signed8((data >> 8) & 0xFF)
            current.data[position, 1] = to_signed8((data >> 16) & 0xFF) + 1j * to_signed8((data >> 24) & 0xFF)
            if position % 16 == 15:
                current.words.append(Span(time - BEAT_TOLERANCE, time + BEAT_TOLERANCE) + WORD_WRITE_DELAY)

        for block in blocks:
            if len(block.words) < 64:
                block.clean = False
        self.blocks = blocks
        return blocks

    def schedule(self):
        blocks = self.timebase()
        rounds = []
        previous_end = None
        self.overruns = []
        for block in blocks:
            if block.aligned_at is None or not block.words:
                continue
            if block.number < block.aligned_at + 3:
                continue
            target = blocks[block.number - 3]
            if target.aligned_at != block.aligned_at:
                continue
            start = block.words[0] + self.round_delay
            if previous_end is not None and not before(previous_end, start, f"overrun at block {block.number}", 0):
                self.overruns.append(start)
                continue
            round_ = Round(index=len(rounds), block=target.number, cbi=target.cbi, start=start)
            for index in range(self.users * self.passes_per_user):
                round_.passes.append(Pass(round_index=round_.index, index=index,
                                          user=index // self.passes_per_user,
                                          k=index % self.passes_per_user,
                                          start=start + PASS_CYCLES * index))
            rounds.append(round_)
            previous_end = round_.end
        self._cancel_passes(rounds)
        self.rounds = rounds
        return rounds

    def _cancel_passes(self, rounds):
        for name, start, end in self.resets:
            reset = Span.at(start)
            for round_ in rounds:
                if not before(round_.start, reset, f"{name} reset against round {round_.index}", 0):
                    continue
                for pass_ in round_.passes:
                    if pass_.cancelled:
                        continue
                    if before(reset, pass_.start, f"{name} reset against pass {pass_.index}", MARGIN):
                        pass_.cancelled = True
                        pass_.cancelled_at = start
                    elif name == "core" and before(reset, pass_.start + PASS_END, "core reset in a pass", 0):
                        pass_.killed = True

    # Packet receiver and context unit

    def finger_entry(self, user, finger):
        return ("finger", finger % self.lanes, user * self.passes_per_user + finger // self.lanes)

    def entry_passes(self, entry, round_):
        kind, _, index = entry
        if kind == "finger":
            pass_ = round_.passes[index]
            return pass_, pass_
        user = index
        first = round_.passes[user * self.passes_per_user]
        last = round_.passes[user * self.passes_per_user + self.passes_per_user - 1]
        return first, last

    def read_span(self, entry, round_, now=None):
        first, _ = self.entry_passes(entry, round_)

        # a pass that a reset has already cancelled reads nothing
        if now is not None and first.cancelled and first.cancelled_at < now.lo:
            return None
        return first.start + FINGER_READ

    def write_back_span(self, entry, round_, now=None):
        _, last = self.entry_passes(entry, round_)
        if now is not None and last.cancelled and last.cancelled_at < now.lo:
            return None
        return last.start + WRITE_BACK

    def round_end(self, round_):
        """End of a round for the window rule: its last started pass is written back."""
        ran = [p for p in round_.passes if not p.cancelled]
        if not ran:
            return round_.start
        return ran[-1].start + WRITE_BACK

    def epoch(self, time):
        """Cycles between the core resets around a time."""
        begin, end = -1.0, float("inf")
        for start, release in self.core_resets():
            if release <= time.lo:
                begin = release
            elif start >= time.hi and end == float("inf"):
                end = start
        return begin, end

    def group_packets(self):
        packets = []
        beats = []
        for cycle, tlast, data in self.stim.packets:
            beats.append((cycle, data))
            if tlast:
                packets.append((beats[0][0], [data for _, data in beats]))
                beats = []
        if beats:
            packets.append((beats[0][0], [data for _, data in beats]))
        return packets

    def classify(self, beats):
        """Refusal reason of a packet: the first fault in beat order, the lowest reason in a beat."""
        kind, user, finger, block = fmt.parse_header(beats[0])
        count = len(beats)
        length = {fmt.TYPE_USER: 2, fmt.TYPE_FINGER: 2}.get(kind, 1)
        addressed = kind in (fmt.TYPE_USER, fmt.TYPE_FINGER, fmt.TYPE_QUERY)
        if kind > fmt.TYPE_INTERVAL:
            return ("error", fmt.ERR_TYPE)
        if addressed and user >= self.users:
            return ("error", fmt.ERR_USER)
        if count < length:
            return ("error", fmt.ERR_SHORT)
        if length == 1 and count > 1:
            return ("error", fmt.ERR_LONG)
        if addressed and block >= FRAME_BLOCKS:
            return ("error", fmt.ERR_FIELD)
        if count > length:
            return ("error", fmt.ERR_LONG)
        if kind == fmt.TYPE_USER:
            second = fmt.UserContext.from_word(beats[1])
            if second.block_index >= FRAME_BLOCKS or second.node_set > 9:
                return ("error", fmt.ERR_FIELD)
        if kind == fmt.TYPE_NOP:
            return ("nop",)
        if kind == fmt.TYPE_STATUS:
            return ("status",)
        if kind == fmt.TYPE_INTERVAL:
            return ("interval",)
        return ("command",)

    def packet_plan(self):
        """Decide when every packet reaches the context unit and what it does there.

        The receiver takes packets strictly in arrival order and takes no beat while the context
        unit holds a packet, so each packet starts after the one before it is finished.
        """
        resets = list(self.core_resets())
        actions = []
        # the power-up reset is a core reset: the port opens after the sweep, and the receiver
        # then discards beats up to the first tlast
        free = Span.at(self.stim.release) + SWEEP_END
        discard = True
        known = None
        behind = None

        for cycle, beats in self.group_packets():
            kind, user, finger, block = fmt.parse_header(beats[0])
            count = len(beats)
            start = later(Span.at(cycle), free)
            held_before, behind = behind, None

            # a core reset closes the port, loses what is held and cuts the packet in transfer
            cut = False
            while resets and resets[0][0] <= start.hi + count - 1:
                reset_start, reset_end = resets.pop(0)
                if start.lo + count - 1 < reset_start:
                    raise MarginError(f"packet at {cycle} may or may not be complete at the core reset")
                sweep = Span.at(reset_end) + SWEEP_END
                cut = start.hi < reset_start
                discard = not cut
                start = later(Span.at(cycle), sweep)
            if cut:
                actions.append(("cut", start, beats))
                free = start + count
                continue

            done = start + RX_BEAT * count
            free = done
            if discard:
                actions.append(("discarded", start, beats))
                discard = False
                continue

            verdict = self.classify(beats)
            if verdict[0] == "nop":
                continue
            if verdict[0] in ("status", "interval"):
                actions.append((verdict[0], done + (0, 2), beats))
                free = done + (0, 2)
                continue
            if verdict[0] == "error":
                actions.append(("error", done + (0, 2), beats, verdict[1]))
                free = done + (0, 2)
                continue

            # command: the context unit holds it until its window opens or finds it late
            accepted = done + CTX_ACCEPT

            # The setups that wait for a round meet pass 0's read within a few dozen cycles,
            # so the model follows the receiver closely there: a command taken whole while
            # the one before it was held is ready as soon as that one is done.
            if held_before is not None and cycle + count <= held_before[0].lo:
                accepted = held_before[1] + CHAIN_ACCEPT
            # A command that reaches the context unit after a sample reset waits for the next
            # round, so the sweep only delays it. One that arrives around the reset may or may
            # not be judged against the round before it.
            for reset_start, _ in self.sample_resets():
                if reset_start - 20 <= accepted.hi and accepted.lo <= reset_start + 20:
                    raise MarginError(f"packet at {cycle} reaches the context unit around a sample reset")
            if kind == fmt.TYPE_USER:
                entry = ("user", 0, user)
            else:
                entry = self.finger_entry(user, finger)
            outcome, when = self.window(entry, block, accepted, cycle, known)
            known = self.seen_round
            if outcome != "waits":
                behind = (accepted, when)
            if outcome == "waits":
                actions.append(("waits", accepted, beats, entry))
                free = Span.at(float("inf"))
                continue
            for reset_start, _ in resets:
                if when.lo - 10 <= reset_start <= when.hi + 10:
                    raise MarginError(f"packet at {cycle} is handled near a core reset")
            actions.append((outcome, when, beats, entry))
            free = when + (1, 2)
        return actions

    def round_pulse(self, round_):
        """Cycle of the round start pulse, some cycles before pass 0 starts."""
        return round_.start + self.round_lead

    def window(self, entry, block, accepted, cycle, known=None):
        """Late, applied or waiting, by the window rule of the context unit.

        Within the latest round R, with the packet's block d blocks after R's modulo the frame:
        late when d is more than EARLY_BLOCKS (the block has passed), or when d is 0 and R has
        read the entry, whether R still runs or not; applied when d is 0 and R has not read the
        entry yet, or when d is 1 and R has written the entry back or no longer runs. Otherwise
        the packet waits for the next round to start. Before the first round after a core reset,
        and from a sample reset to the next round, there is no latest round and every packet
        waits.
        """
        begin, end = self.epoch(accepted)
        rounds = [r for r in self.rounds if begin < r.start.lo < end]
        what = f"packet at {cycle} for {entry} block {block}"
        now = accepted
        started = known if known in rounds else None

        # rounds up to the one last seen started are known to have started
        while True:
            current = None
            upcoming = None
            passed_known = started is None
            for round_ in rounds:
                if round_ is started:
                    current = round_
                    passed_known = True
                elif not passed_known:
                    continue
                elif before(self.round_pulse(round_), now, what + " against a round start", 0):
                    current = round_
                elif upcoming is None:
                    upcoming = round_
            self.seen_round = current

            # a sample reset after the latest round's start makes it unknown
            if current is not None:
                for reset_start, _ in self.sample_resets():
                    reset = Span.at(reset_start) + (0, 2)
                    if before(self.round_pulse(current), reset, what + " round against a sample reset", 0) \
                            and before(reset, now, what + " against a sample reset", 20):
                        current = None
                        break

            if current is not None:
                ahead = (block - current.cbi) % FRAME_BLOCKS
                if ahead > EARLY_BLOCKS:
                    return "late", now + (1, 2)
                same = ahead == 0
                following = ahead == 1
                written = self.write_back_span(entry, current, now)
                done = written is not None and written.hi <= now.lo
                running = (same or (following and not done)) and \
                    before(now, self.round_end(current), what + " against the round's end")
                read = self.read_span(entry, current, now)
                if self.holds_fetch(entry, current, cycle, now, what, same and running):
                    applied = now + CTX_APPLY
                    if self.entry_passes(entry, current)[0].index == 0:
                        self.held_ahead.setdefault(current.index, []).append(applied)
                    return "apply", applied
                if same and running:
                    if read is not None and before(read, now, what + " against the entry read"):
                        return "late", now + (1, 2)
                    applied = now + CTX_APPLY
                    if read is not None:
                        before(applied, read, what + " applied before the entry read")
                    return "apply", applied
                if same:
                    return "late", now + (1, 2)
                if following:
                    opened = now
                    if running and not done:
                        opened = later(now, written if written is not None else self.round_end(current))
                    return "apply", opened + CTX_APPLY

            if upcoming is None:
                return "waits", None
            now = later(now, self.round_pulse(upcoming) + (1, 2))
            started = upcoming

    def holds_fetch(self, entry, round_, cycle, now, what, eligible):
        """True for a packet that pass 0's fetch waits for.

        The fetch waits while the receiver holds a command for the round's block, so every
        packet that arrived before the round started and names its block is judged ahead of
        the fetch, one after another, until the first packet that does not. The wait's patience
        covers the first 1 + LANES of them, and a pass-0 entry behind those is not called.
        """
        if not self.chain_open.get(round_.index, True):
            return False
        if self.entry_passes(entry, round_)[0].cancelled:
            self.chain_open[round_.index] = False
            return False
        pulse = self.round_pulse(round_)
        if not eligible or cycle >= pulse.lo:
            self.chain_open[round_.index] = False
            return False
        # The chain counts from the round start, so its distance from the round's reads is
        # known more closely than the round's own start.
        waited = now.hi - pulse.hi + CTX_APPLY[1]
        first, _ = self.entry_passes(entry, round_)
        self.chain_length[round_.index] = self.chain_length.get(round_.index, 0) + 1
        if first.index == 0 and self.chain_length[round_.index] > 1 + self.lanes:
            raise MarginError(f"{what} comes {self.chain_length[round_.index]}th at the round start, past the "
                              f"{1 + self.lanes} setups that pass 0's fetch waits for")
        if first.index > 0 and waited + self.round_lead[1] + MARGIN > first.index * PASS_CYCLES + FINGER_READ[0]:
            raise MarginError(f"{what} is applied up to {waited} cycles after the round start, near the read of "
                              f"pass {first.index}")
        return True

    # Context state through time

    def run(self):
        self.schedule()
        actions = self.packet_plan()
        self.actions = actions

        fingers = {}
        users = {}
        events = []
        for round_ in self.rounds:
            for pass_ in round_.passes:
                if pass_.cancelled:
                    continue
                read = pass_.start.mid + FINGER_READ[1] - 0.5
                if pass_.index == 0 and round_.index in self.held_ahead:
                    read = max([read] + [applied.mid + 0.5 for applied in self.held_ahead[round_.index]])
                events.append((read, 1, "read", pass_))
                if not pass_.killed:
                    events.append((pass_.start.mid + WRITE_BACK[0], 2, "writeback", pass_))
        for action in actions:
            if action[0] in ("apply", "late"):
                events.append((action[1].mid, 0, action[0], action))
        for start, end in self.core_resets():
            events.append((start, -1, "reset", (start, end)))
        self.smp_notes = []
        for reset_start, sweep_start, sweep_end in self.sample_sweeps():
            events.append((sweep_start.mid, -1, "reset", (reset_start, sweep_end)))
            self.smp_notes.append(sweep_end + REPORT_DELAY)
        events.sort(key=lambda item: (item[0], item[1]))

        # every report comes from one packet, and packets are handled strictly in arrival order
        reports = []
        self.counter_events = []
        order = {id(action): index for index, action in enumerate(actions)}
        for action in actions:
            if action[0] == "error":
                _, when, beats, reason = action
                kind, user, finger, block = fmt.parse_header(beats[0])
                reports.append(Report(when + REPORT_DELAY, 0, fmt.error_report(reason, kind, user, block),
                                      f"error {reason}", packet=order[id(action)]))
                self.counter_events.append((when, "refused", order[id(action)]))
            elif action[0] in ("status", "interval"):
                reports.append(Report(action[1] + REPORT_DELAY, 3, None, action[0], packet=order[id(action)]))

        for _, _, kind, item in events:
            if kind == "reset":
                fingers = {}
                users = {}
            elif kind == "read":
                pass_ = item
                pass_.user_context = users.get(pass_.user, fmt.UserContext())
                pass_.fingers = [fingers.get(("finger", l, pass_.user * self.passes_per_user + pass_.k),
                                             fmt.FingerContext()) for l in range(self.lanes)]
            elif kind == "writeback":
                self.write_back(item, fingers, users)
            elif kind == "apply":
                _, when, beats, entry = item
                header_kind, user, finger, block = fmt.parse_header(beats[0])
                if header_kind == fmt.TYPE_USER:
                    users[user] = fmt.UserContext.from_word(beats[1])
                elif header_kind == fmt.TYPE_FINGER:
                    fingers[entry] = fmt.FingerContext.from_setup(beats[1])
                else:
                    word = fingers.get(entry, fmt.FingerContext()).word()
                    reports.append(Report(when + REPORT_DELAY, 2, fmt.finger_report(user, finger, block, word),
                                          f"answer u{user} f{finger}", packet=order[id(item)]))
            elif kind == "late":
                _, when, beats, entry = item
                header_kind, user, finger, block = fmt.parse_header(beats[0])
                reports.append(Report(when + REPORT_DELAY, 1,
                                      fmt.error_report(fmt.ERR_LATE, header_kind, user, block),
                                      f"late u{user}", packet=order[id(item)]))
                self.counter_events.append((when, "refused", order[id(item)]))
                self.counter_events.append((when, "late", order[id(item)]))

        # a sample reset's report goes between the packet reports around it
        for time in self.smp_notes:
            key = len(actions)
            for report in sorted(reports, key=lambda r: r.packet):
                if before(report.time, time, "sample reset report against a packet report", 20):
                    continue
                key = report.packet
                break
            reports.append(Report(time, 4, fmt.sample_reset_report(), "sample reset", packet=key - 0.5))

        self.compute_symbols()
        blocks = self.stream_blocks()
        self.sym_blocks = blocks
        self.reports = self.finish_reports(reports)
        return blocks, self.reports

    def write_back(self, pass_, fingers, users):
        user_ctx = pass_.user_context
        if not user_ctx.valid:
            return
        first = self.rounds[pass_.round_index].passes[pass_.user * self.passes_per_user]
        if first.user_context != user_ctx:
            raise MarginError(f"user {pass_.user} passes saw different user contexts")

        correlations = self.run_pass(pass_)
        for l, finger in enumerate(pass_.fingers):
            if not finger.valid:
                continue
            e_i, e_q, p_i, p_q, l_i, l_q = (int(v[l]) for v in correlations)
            est_i, est_q = update.update_estimate(finger.est_i, finger.est_q, p_i, p_q,
                                                  user_ctx.block_index, finger.slot_format)
            delay, acc = update.update_timing(finger.delay, finger.acc, e_i, e_q, l_i, l_q)
            entry = ("finger", l, pass_.user * self.passes_per_user + pass_.k)
            fingers[entry] = finger.with_update(delay=delay, acc=acc, est_i=est_i, est_q=est_q)

        if pass_.k == self.passes_per_user - 1:
            x, y = longcode.write_back_state(user_ctx.x, user_ctx.y, user_ctx.block_index)
            users[pass_.user] = fmt.UserContext(x=x, y=y,
                                                block_index=(user_ctx.block_index + 1) % FRAME_BLOCKS,
                                                node_set=user_ctx.node_set, valid=1)

    def run_pass(self, pass_):
        """Fetch, descramble, weight and correlate one pass of every lane."""
        round_ = self.rounds[pass_.round_index]
        user_ctx = pass_.user_context
        c1_neg, s_neg, _, _ = longcode.block_code(user_ctx.x, user_ctx.y)
        delays = np.array([f.delay for f in pass_.fingers])
        antennas = np.array([f.antenna for f in pass_.fingers])
        early, prompt, late = lane.sample_offsets(delays)

        samples = [self.fetch(round_, pass_, offsets, antennas) for offsets in (early, prompt, late)]
        descrambled = [lane.descramble(s.real.astype(np.int64), s.imag.astype(np.int64), c1_neg, s_neg)
                       for s in samples]
        e_i, e_q = lane.correlate(*descrambled[0])
        p_i, p_q = lane.correlate(*descrambled[1])
        l_i, l_q = lane.correlate(*descrambled[2])

        h_i = [f.est_i for f in pass_.fingers]
        h_q = [f.est_q for f in pass_.fingers]
        valid = [f.valid for f in pass_.fingers]
        w_i, w_q = lane.weight(*descrambled[1], h_i, h_q, valid)
        pass_.weighted = w_i + 1j * w_q
        return e_i, e_q, p_i, p_q, l_i, l_q

    def fetch(self, round_, pass_, offsets, antennas):
        """Read samples at block offsets, checking that every word is in the buffer at the time."""
        base = round_.block
        window = []
        for number in range(base - 1, base + 3):
            block = self.blocks[number] if 0 <= number < len(self.blocks) else None
            window.append(block)

        low = int(offsets.min())
        high = int(offsets.max())
        for position in (low, high):
            slot = 1 + position // BLOCK_BEATS
            block = window[slot]
            word = (position % BLOCK_BEATS) // 16
            if block is None or not block.clean:
                raise MarginError(f"round {round_.index} pass {pass_.index} reads block {base + slot - 1} "
                                  f"which is not clean")
            before(block.words[word], pass_.start, f"word {word} of block {block.number} written before the read", 0)
            newer = block.number + 4
            if newer < len(self.blocks):
                overwrite = self.blocks[newer]
                if word < len(overwrite.words):
                    before(pass_.start + PASS_END, overwrite.words[word],
                           f"word {word} of block {block.number} overwritten by block {newer}", 0)
        data = np.concatenate([b.data for b in window if b is not None], axis=0) \
            if all(b is not None for b in window) else None
        if data is None:
            raise MarginError(f"round {round_.index} reads outside the stream")
        index = offsets + BLOCK_BEATS
        return data[index, antennas[:, None]]

    # Tree, code select and combining

    def compute_symbols(self):
        for round_ in self.rounds:
            passes = [p for p in round_.passes if p.weighted is not None]
            if not passes:
                continue
            weighted = np.concatenate([p.weighted for p in passes], axis=0)
            outputs, _ = lane.tree_cycles(weighted)
            nodes, _ = lane.tree_nodes_from_cycles(outputs)
            direct = lane.tree_direct(weighted)
            for level in range(1, lane.LEVELS + 1):
                if not np.array_equal(nodes[level], direct[level]):
                    raise AssertionError(f"tree level {level} differs from the direct butterfly")
            for number, pass_ in enumerate(passes):
                rows = slice(number * self.lanes, (number + 1) * self.lanes)
                pass_.nodes = [None] + [level[rows] for level in nodes[1:]]

    def user_blocks(self):
        if self.user_blocks_cache is not None:
            return self.user_blocks_cache
        blocks = []
        for round_ in self.rounds:
            for user in range(self.users):
                passes = round_.passes[user * self.passes_per_user:(user + 1) * self.passes_per_user]
                first, last = passes[0], passes[-1]
                if first.cancelled or first.user_context is None or not first.user_context.valid:
                    continue
                stopped = last.cancelled and last.cancelled_at in [start for start, _ in self.sample_resets()]
                if last.cancelled and not stopped:
                    raise MarginError(f"user {user} of round {round_.index} ran only part of its passes")
                ctx = first.user_context
                # claims and readiness of one round move together, so they count from its nominal start
                block = SymbolBlock(round_index=round_.index, user=user, claim=Span.at(first.start.mid),
                                    ready=Span.at(last.start.mid) + BLOCK_READY, block_index=ctx.block_index,
                                    cbi=round_.cbi, node_set=ctx.node_set)

                # A sample reset that stops a user before its last pass leaves a half that is never
                # ready, and the next claim of the half discards it without a count.
                block.cut = last.killed or stopped
                if stopped:
                    self.log.append(f"sample reset stops user {user} of round {round_.index} before its last pass")
                if not block.cut:
                    total = None
                    block.passes_i = []
                    block.passes_q = []
                    for pass_ in passes:
                        if pass_.killed or pass_.weighted is None:
                            raise MarginError(f"user {user} has no results")
                        values = lane.select_entries(pass_.nodes, ctx.node_set).sum(axis=0)
                        block.passes_i.append(values.real.astype(np.int64))
                        block.passes_q.append(values.imag.astype(np.int64))
                        if total is None:
                            total_i = lane.saturate(values.real.astype(np.int64), 16)
                            total_q = lane.saturate(values.imag.astype(np.int64), 16)
                            total = True
                        else:
                            total_i = lane.saturate(total_i + values.real.astype(np.int64), 16)
                            total_q = lane.saturate(total_q + values.imag.astype(np.int64), 16)
                    block.entries_i = total_i
                    block.entries_q = total_q
                blocks.append(block)
        self.user_blocks_cache = blocks
        return blocks

    # Streamer and the drop rule

    def stream_blocks(self):
        """Send ready blocks in order, with the claim and drop rule of the combine buffer halves.

        A block is being sent from the cycle its header is presented. A claim of a half that holds
        a block not completely sent drops that block when it has not started, and otherwise the
        claiming user's block. The streamer shares the combine buffer port with the combining, so
        a block's beats take from one to SLOW_RATE cycles each while a node set 9 user follows.
        """
        blocks = self.user_blocks()
        stalls = self.stall_intervals()
        shift = (ROUND_DELAY[1] - ROUND_DELAY[0]) / 2 + BEAT_TOLERANCE
        stalls_early = [(low - shift, high - shift) for low, high in stalls]
        stalls_late = [(low + shift, high + shift) for low, high in stalls]
        holder = {0: None, 1: None}
        queue = []
        sent = []
        free = Span.at(0)
        drop_count = 0
        drop_flag = 0
        drop_times = []

        timeline = []
        for block in blocks:
            timeline.append((block.claim.mid, 0, "claim", block))
            timeline.append((block.ready.mid, 1, "ready", block))
        for start, _ in self.core_resets():
            timeline.append((start, -1, "reset", None))
        timeline.sort(key=lambda item: (item[0], item[1]))

        def advance(until):
            nonlocal free, drop_flag
            while queue:
                block = queue[0]
                start = later(free, block.ready) + HEADER_DELAY
                if start.mid > until:
                    return
                queue.pop(0)
                block.presented = start
                for when in drop_times:
                    before(when, start, f"a drop against the header of user {block.user}")
                count = lane.symbol_count(block.node_set)
                head = fmt.symbol_header(block.user, block.block_index, block.cbi, block.node_set, count,
                                         drop_flag, drop_count)
                drop_flag = 0
                block.beats = fmt.symbol_packet(head, block.entries_i, block.entries_q, self.stim.symmetric)
                if self.passes_per_user == 1:
                    slowest = len(block.beats) + self.follower_words(block) + STREAM_READ
                else:
                    rate = SLOW_RATE if self.heavy_follower(block) else LIGHT_RATE
                    slowest = int(np.ceil(len(block.beats) * rate))
                block.done = Span(finish_time(start.lo, len(block.beats), stalls_early),
                                  finish_time(start.hi, slowest, stalls_late))
                free = block.done
                sent.append(block)

        for time, _, kind, block in timeline:
            advance(time)
            if kind == "reset":
                self.cut_at_reset(sent, queue, time)
                holder = {0: None, 1: None}
                drop_count = 0
                drop_flag = 0
                drop_times = []
                free = Span.at(time)
                continue
            if kind == "ready":
                if not block.dropped and not block.cut:
                    queue.append(block)
                continue

            # claim
            half = block.user % 2
            current = holder[half]
            what = f"claim by user {block.user} against user {current.user if current else None}"
            if current is None or current.dropped or current.cut or \
                    (current.done is not None and self.sent_before(current, block, what + " done")):
                holder[half] = block
                continue

            # A block still being sent ends after the claim, so every later header carries the
            # drop and needs no check against it.
            if current.presented is not None and before(current.presented, block.claim, what + " presented"):
                block.dropped = True
                self.log.append(f"claim by user {block.user} drops itself, user {current.user} sends")
            else:
                current.dropped = True
                if current in queue:
                    queue.remove(current)
                holder[half] = block
                self.log.append(f"claim by user {block.user} drops user {current.user}")
                drop_times.append(block.claim)
            drop_count = min(drop_count + 1, 0xFFFF)
            drop_flag = 1
            self.counter_events.append((block.claim, "dropped", None))
        advance(float("inf"))
        return [block for block in sent if not block.cut or block.optional]

    def sent_before(self, current, block, what):
        """True if the holder's block is surely sent before the claim, False if surely after."""
        if self.passes_per_user == 1 and self.sent_unstalled(current, block):
            return True
        return before(current.done, block.claim, what)

    def sent_unstalled(self, current, block):
        """At one pass a user, a block that is presented as it becomes ready and meets no stall
        before the claim of its half is sent before that claim.

        The claim comes two passes after the block's pass starts, and in between the streamer
        shares the port only with the next user's plain writes, which leave it enough cycles
        for any node set.
        """
        shift = (ROUND_DELAY[1] - ROUND_DELAY[0]) / 2 + BEAT_TOLERANCE
        if current.presented is None or current.presented.hi > (current.ready + HEADER_DELAY).hi:
            return False
        return not any(low - shift <= block.claim.hi and high + shift >= current.presented.lo
                       for low, high in self.stall_intervals())

    def follower_words(self, block):
        """Combine buffer words that the next user of the round writes, at one pass a user."""
        for other in self.user_blocks_cache:
            if other.round_index == block.round_index and other.user == block.user + 1:
                return (lane.symbol_count(other.node_set) + 1) // 2
        return 0

    def heavy_follower(self, block):
        later_users = [b for b in self.user_blocks_cache
                       if b.round_index == block.round_index and b.user > block.user][:2]
        return any(b.node_set == 9 for b in later_users)

    def cut_at_reset(self, sent, queue, time):
        """Blocks that a core reset cuts are absent, and those it may cut are optional."""
        slack = 20 + BEAT_TOLERANCE + ROUND_DELAY[1] - ROUND_DELAY[0]
        for item in sent:
            if item.done.hi + slack < time:
                continue
            item.cut = True
            item.optional = item.done.lo - slack <= time
        for item in queue:
            item.cut = True
        queue.clear()

    def stall_intervals(self):
        stalls = []
        low = None
        for cycle, kind, _ in sorted(self.stim.events):
            if kind == EV_SYM_LOW:
                low = cycle
            elif kind == EV_SYM_HIGH and low is not None:
                stalls.append((low, cycle))
                low = None
        if low is not None:
            stalls.append((low, float("inf")))
        return stalls

    # Reports

    def finish_reports(self, reports):
        reports.sort(key=lambda r: r.packet)
        since = None
        for report in reports:
            if report.beats is None:
                report.beats = self.status_beats(report, since)
            if report.what == "interval":
                since = report
        for start, _ in self.core_resets():
            for report in reports:
                if report.time.lo - 10 <= start <= report.time.hi + 10:
                    raise MarginError(f"report {report.what} near a core reset")
        lost, cut = self.reports_at_reset(reports)
        for report in cut:
            report.optional = True
        lost = [id(report) for report in lost]
        return [report for report in reports if id(report) not in lost]

    def status_beats(self, report, since=None):
        """Counts of a status report, or of an interval report since the interval report before it.

        Refusals and late packets are counted in the order in which the sender takes their reports,
        which is packet order. Drops and overruns are counted by time, and one that lies within 20
        cycles of either end of the interval is too close to call.
        """
        time = report.time
        reset = self.last_core_reset_before(time.hi)
        if report.what != "interval" or (since is not None and reset is not None and since.time.hi < reset[0]):
            since = None
        counts = {"refused": 0, "late": 0, "dropped": 0, "overrun": 0}
        events = self.counter_events + [(start, "overrun", None) for start in self.overruns]
        for when, name, packet in events:
            if reset is not None and when.hi < reset[0]:
                continue
            if packet is not None:
                counts[name] += (since is None or packet > since.packet) and packet < report.packet
            elif before(when, time, f"{name} count against a {report.what} query", 20):
                counts[name] += since is None or before(since.time, when, f"{name} count after an interval query", 20)
        make = fmt.interval_report if report.what == "interval" else fmt.status_report
        return make(min(counts["dropped"], 0xFFFF), min(counts["refused"], 0xFFFF), min(counts["overrun"], 0xFF),
                    min(counts["late"], 0xFF))

    def rpt_ready_windows(self):
        """Cycles in which rpt_tready is sampled high, as half-open ranges.

        An event at cycle c changes rpt_tready after that edge, so the port first samples the
        new level at c + 1.
        """
        windows = []
        opened = 0
        for cycle, kind, _ in sorted(self.stim.events):
            if kind == EV_RPT_LOW and opened is not None:
                windows.append((opened, cycle + 1))
                opened = None
            elif kind == EV_RPT_HIGH and opened is None:
                opened = cycle + 1
        if opened is not None:
            windows.append((opened, float("inf")))
        return windows

    def reports_at_reset(self, reports):
        """Reports that a core reset clears before they are sent, and those that it cuts.

        The reports formed since the core reset before are sent beat by beat in order, one beat
        in every cycle in which rpt_tready is high. A report with no beat sent at the reset is
        lost, and one with some beats sent is cut after them. A report is presented two cycles
        after its span or right after the report before it, and one whose count would change if
        it were formed 20 cycles earlier or later is too close to call.
        """
        windows = self.rpt_ready_windows()
        lost = []
        cut = []
        begin = -1.0
        for start, release in self.core_resets():
            for low, high in windows:
                for edge in (low, high):
                    if abs(edge - start) < 20:
                        raise MarginError(f"rpt_tready changes at {edge}, within 20 cycles of the core reset "
                                          f"at {start}")
            free = Span.at(begin)
            epoch = [r for r in sorted(reports, key=lambda r: r.packet) if begin < r.time.lo and r.time.hi < start]
            for report in epoch:
                count = len(report.beats)
                present = later(report.time + 2, free)
                early = beats_sent(max(report.time.lo + 2 - 20, free.lo), count, windows, start)
                late = beats_sent(max(report.time.hi + 2 + 20, free.hi), count, windows, start)
                if early != late:
                    raise MarginError(f"report {report.what} sends {late} to {early} beats before the core reset "
                                      f"at {start}")
                if early == 0:
                    lost.append(report)
                elif early < count:
                    cut.append(report)
                if early < count:
                    free = Span.at(float("inf"))
                    continue
                free = Span(last_beat(present.lo, count, windows), last_beat(present.hi, count, windows)) + 1
            begin = release
        return lost, cut


def expected_beats(blocks, reports):
    sym = []
    for block in blocks:
        flags = 2 if block.optional else 0
        for index, beat in enumerate(block.beats):
            last = index == len(block.beats) - 1
            sym.append((flags | int(last), beat))
    rpt = []
    for report in reports:
        flags = 2 if report.optional else 0
        for index, beat in enumerate(report.beats):
            last = index == len(report.beats) - 1
            rpt.append((flags | int(last), beat))
    return sym, rpt


def beats_sent(start, count, windows, until):
    """Beats of a report presented from a cycle that are taken before another cycle."""
    sent = 0
    for low, high in windows:
        low = max(low, np.ceil(start))
        high = min(high, until)
        if high > low:
            sent += high - low
        if sent >= count:
            return count
    return int(sent)


def last_beat(start, count, windows):
    """Cycle in which the last beat of a report presented from a cycle is taken."""
    remaining = count
    for low, high in windows:
        low = max(low, np.ceil(start))
        if high <= low:
            continue
        if high - low >= remaining:
            return low + remaining - 1
        remaining -= high - low
    return float("inf")


def finish_time(start, beats, stalls):
    """Cycle after the last beat transfers when sym_tready is low in the given intervals."""
    time = start
    remaining = beats
    for low, high in sorted(stalls):
        if high <= time:
            continue
        if low > time:
            span = low - time
            if span >= remaining:
                return time + remaining
            remaining -= span
        time = max(time, high)
    return time + remaining


def to_signed8(value):
    return value - 256 if value & 0x80 else value
