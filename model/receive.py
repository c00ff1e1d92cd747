"""Receive path: STS-1 SPEs back to DS1 streams, with the chip's counters and alarms."""

from functools import reduce
from operator import xor

from model.frames import (
    C2_DS3, C_BIT, DS2_ARG, DS2_F_SPACING, DS2_M_VALUES, DS2_KIND, DS2_MFRAME, DS2_SUBFRAME, DS3_AIS_BITS, DS3_ARG,
    DS3_F_SPACING, DS3_F_VALUES, DS3_KIND, DS3_M_VALUES, DS3_MFRAME, DS3_SUBFRAME, F_BIT, INFO, M_BIT, P_BIT,
    ROW_C_SLOTS, ROW_DATA_SLOTS, ROW_STUFF_SLOTS, SPE_BYTES, SPE_COLUMNS, SPE_ROWS, STUFF, X_BIT,
)

# Thresholds
DS3_RUN_LIMIT = 3
DS3_F_PICK, DS3_F_VERIFIED = 6, 10
DS3_LOF_F_ERRORS, DS3_LOF_F_WINDOW = 3, 16
DS3_LOF_M_FRAMES, DS3_LOF_M_WINDOW = 3, 4
DS3_AIS_DIFFERENCES = 7
FEAC_VALID_WORDS, FEAC_CLEAR_WORDS = 10, 10
# A DS2 residue wins after 7 compared sweeps, one more than the M and C2 residue can pass
DS2_SWEEPS, DS2_SWEEP_LIMIT = 7, 15
DS2_M_WAIT = 8
DS2_LOF_F_ERRORS, DS2_LOF_F_WINDOW = 2, 4
STS_PLM_SPES = 5
STS_RDI_SPES = 5
STS_LOM_BYTES = 2 * 783

# Counter numbers
CNT_F, CNT_M, CNT_P, CNT_CP, CNT_FEBE, CNT_OOF = 0, 3, 6, 9, 12, 15
CNT_B3, CNT_PARITY, CNT_REI, CNT_J1_MOVE = 18, 21, 24, 27
CNT_DS2_F = 39

FEAC_FLAG = 0xFF

# A DS3 residue keeps {run, phase} as the chip does, with run 0 to 3 for 2, 3, 4 and 5 or more consistent F bits.
# The all-zero state after reset already counts two and expects F1, so a residue can be picked on its fourth bit.
# After a miss the phase follows from the residue's previous bit and the new one.
DS3_F_RESTART = {(1, 0): 2, (0, 0): 3, (0, 1): 0, (1, 1): 1}


class Sts1Demapper:
    """Path overhead checks and DS3 bit extraction, S decided by majority of the five C bits."""

    def __init__(self, receiver, index):
        self.rx = receiver
        self.index = index
        self.bip = None
        self.c2_run = 0
        self.c2_good_run = 0
        self.rdi_run = 0
        self.rdi_clear_run = 0
        self.locked = False
        self.since_j1 = 0

    def row(self, spe, r, cycle, present=SPE_COLUMNS):
        base = r * SPE_COLUMNS
        d = self.index
        if r == 1:
            if self.bip is not None and spe[base] != self.bip:
                self.rx.event(CNT_B3 + d, cycle)
        elif r == 2:
            if spe[base] != C2_DS3:
                self.c2_run += 1
                self.c2_good_run = 0
            else:
                self.c2_good_run += 1
                self.c2_run = 0
            if self.c2_run >= STS_PLM_SPES:
                self.rx.alarm("sts_plm", d, 1, cycle)
            elif self.c2_good_run >= STS_PLM_SPES:
                self.rx.alarm("sts_plm", d, 0, cycle)
        elif r == 3:
            g1 = spe[base]
            if 1 <= g1 >> 4 <= 8:
                self.rx.event(CNT_REI + d, cycle)
            if (g1 >> 3) & 1:
                self.rdi_run += 1
                self.rdi_clear_run = 0
            else:
                self.rdi_clear_run += 1
                self.rdi_run = 0
            if self.rdi_run >= STS_RDI_SPES:
                self.rx.alarm("sts_rdi", d, 1, cycle)
            elif self.rdi_clear_run >= STS_RDI_SPES:
                self.rx.alarm("sts_rdi", d, 0, cycle)
        if r == SPE_ROWS - 1:
            self.bip = reduce(xor, spe)

        value = int.from_bytes(bytes(spe[base + 1:base + SPE_COLUMNS]), "big")
        bits = [(value >> (687 - k)) & 1 for k in range(688)]
        slots = ROW_DATA_SLOTS if sum(bits[p] for p in ROW_C_SLOTS) <= 2 else ROW_STUFF_SLOTS
        if present < SPE_COLUMNS:
            limit = 8 * (present - 1)
            return [bits[p] for p in slots if p < limit]
        return [bits[p] for p in slots]


class Ds3Framer:
    """F-bit hunt over 170 residues, M-frame alignment, parity, FEBE, X, AIS and FEAC, and the M23 demultiplexer."""

    def __init__(self, receiver, index):
        self.rx = receiver
        self.index = index
        self.phase = [0] * DS3_F_SPACING
        self.run = [0] * DS3_F_SPACING
        self.residue = 0
        self.in_frame = False
        self.candidate = None
        self.sub_pos = 0
        self.f_count = 0
        self.m_history = []
        self.pos = 0
        self.full = False
        self.ds2 = [[] for _ in range(7)]
        self.f_window = []
        self.m_window = []
        self.prev_parity = None
        self.ais_last = False
        self.rdi_last = False
        self._reset_feac()
        self.feac_valid = False
        self.valid_code = 0
        self._clear_mframe()

    def _reset_feac(self):
        self.feac_shift = 0x7FFF
        self.feac_synced = False
        self.feac_phase = 0
        self.feac_candidate = 0
        self.feac_count = 0

    def _clear_mframe(self):
        self.parity = 0
        self.ais_differences = 0
        self.m_error = False
        self.c_bits = [1] * 21
        self.x_bits = [1, 1]
        self.p_bits = [0, 0]

    def feed(self, bits, cycle):
        phase_of, run_of = self.phase, self.run
        kind_of, arg_of, ais_of = DS3_KIND, DS3_ARG, DS3_AIS_BITS
        for b in bits:

            # Hunt, kept current in frame too
            r = self.residue
            phase = phase_of[r]
            run = run_of[r]
            matched = b == DS3_F_VALUES[phase]
            if matched:
                run_of[r] = min(run + 1, DS3_RUN_LIMIT)
                phase_of[r] = (phase + 1) % 4
            else:
                run_of[r] = 0
                phase_of[r] = DS3_F_RESTART[(DS3_F_VALUES[phase - 1], b)]
            self.residue = r + 1 if r < DS3_F_SPACING - 1 else 0

            if not self.in_frame:
                if self.candidate is not None:
                    self._verify(b, cycle)
                elif matched and run == DS3_RUN_LIMIT:
                    self._pick(phase)
                continue

            pos = self.pos + 1
            if pos == DS3_MFRAME:
                pos = 0
                self._clear_mframe()
            self.pos = pos
            kind = kind_of[pos]
            if kind == INFO:
                self.ds2[arg_of[pos]].append(b)
                self.parity ^= b
                if b != ais_of[pos]:
                    self.ais_differences += 1
            elif kind == STUFF:
                self.parity ^= b
                if b != ais_of[pos]:
                    self.ais_differences += 1
            elif kind == F_BIT:
                self._f_bit(b != arg_of[pos], cycle)
            elif kind == C_BIT:
                self._c_bit(arg_of[pos], b, cycle)
            elif kind == M_BIT:
                self._m_bit(arg_of[pos], b, cycle)
            elif kind == X_BIT:
                self.x_bits[arg_of[pos]] = b
                if arg_of[pos] == 1:
                    self._rdi(self.x_bits == [0, 0], cycle)
            elif kind == P_BIT:
                self.p_bits[arg_of[pos]] = b
                if arg_of[pos] == 1 and self.prev_parity is not None and self.p_bits != [self.prev_parity] * 2:
                    self.rx.event(CNT_P + self.index, cycle)
            if pos == DS3_MFRAME - 1 and self.in_frame:
                self._end_mframe(cycle)

    def _pick(self, phase):
        self.candidate = self.residue
        self.sub_pos = 85 + 170 * phase
        self.f_count = DS3_F_PICK
        self.m_history = []

    def _verify(self, b, cycle):
        """Four more F bits of the candidate, then the M search. M bits are collected from the pick on."""
        sp = self.sub_pos + 1
        if sp == DS3_SUBFRAME:
            sp = 0
        self.sub_pos = sp
        if sp == 0:
            self.m_history.append(b)
            if self.f_count >= DS3_F_VERIFIED and tuple(self.m_history[-3:]) == DS3_M_VALUES:
                self.in_frame = True
                self.candidate = None
                self.pos = 6 * DS3_SUBFRAME
                self.full = False
                self.f_window = []
                self.m_window = []
                self.prev_parity = None
                self._clear_mframe()
                self.rx.alarm("ds3_lof", self.index, 0, cycle)
        elif sp % DS3_F_SPACING == 85:
            if b != DS3_F_VALUES[sp // DS3_F_SPACING]:
                self.candidate = None
            else:
                self.f_count += 1

    def _f_bit(self, error, cycle):
        if error:
            self.rx.event(CNT_F + self.index, cycle)
        self.f_window.append(error)
        del self.f_window[:-DS3_LOF_F_WINDOW]
        if sum(self.f_window) >= DS3_LOF_F_ERRORS:
            self._lose_frame(cycle)

    def _m_bit(self, which, b, cycle):
        if b != DS3_M_VALUES[which]:
            self.m_error = True
            self.rx.event(CNT_M + self.index, cycle)
        if which == 2:
            self.m_window.append(self.m_error)
            del self.m_window[:-DS3_LOF_M_WINDOW]
            if sum(self.m_window) >= DS3_LOF_M_FRAMES:
                self._lose_frame(cycle)

    def _c_bit(self, which, b, cycle):
        self.c_bits[which] = b
        c = self.c_bits
        d = self.index
        if which == 2:
            self._feac_bit(b, cycle)
        elif which == 8 and self.prev_parity is not None:
            if (c[6] + c[7] + c[8] >= 2) != bool(self.prev_parity):
                self.rx.event(CNT_CP + d, cycle)
        elif which == 11 and c[9:12] != [1, 1, 1]:
            self.rx.event(CNT_FEBE + d, cycle)

    def _rdi(self, rdi, cycle):
        if rdi and self.rdi_last:
            self.rx.alarm("ds3_rdi", self.index, 1, cycle)
        elif not rdi and not self.rdi_last:
            self.rx.alarm("ds3_rdi", self.index, 0, cycle)
        self.rdi_last = rdi

    def _lose_frame(self, cycle):
        d = self.index
        self.in_frame = False
        self.candidate = None
        self.ais_last = False
        self.rdi_last = False
        self._reset_feac()
        self.feac_valid = False
        self.rx.event(CNT_OOF + d, cycle)
        self.rx.alarm("ds3_lof", d, 1, cycle)
        self.rx.alarm("ds3_ais", d, 0, cycle)
        self.rx.alarm("ds3_rdi", d, 0, cycle)
        self.rx.alarm("feac_valid", d, 0, cycle)

    def _end_mframe(self, cycle):
        full = self.full
        self.full = True
        self.prev_parity = self.parity if full else None
        if not full:
            return
        ais = not any(self.c_bits) and self.ais_differences <= DS3_AIS_DIFFERENCES
        if ais and self.ais_last:
            self.rx.alarm("ds3_ais", self.index, 1, cycle)
        elif not ais and not self.ais_last:
            self.rx.alarm("ds3_ais", self.index, 0, cycle)
        self.ais_last = ais

    def _feac_bit(self, bit, cycle):
        """FEAC codewords counted on the 16-bit grid of the last match, as the framer does."""
        d = self.index
        word = ((self.feac_shift << 1) | bit) & 0xFFFF
        self.feac_shift = word & 0x7FFF
        match = (word & 0x81FF) == FEAC_FLAG
        code = (word >> 9) & 0x3F
        phase = self.feac_phase
        self.feac_phase = (phase + 1) % 16
        if self.feac_valid:
            if phase == 15:
                if match and code == self.valid_code:
                    self.feac_count = 0
                elif self.feac_count == FEAC_CLEAR_WORDS - 1:
                    self.feac_valid = False
                    self.feac_synced = False
                    self.feac_count = 0
                    self.rx.alarm("feac_valid", d, 0, cycle)
                else:
                    self.feac_count += 1
        elif self.feac_synced and phase == 15:
            if match and code == self.feac_candidate:
                self.feac_count += 1
                if self.feac_count == FEAC_VALID_WORDS:
                    self.feac_valid = True
                    self.valid_code = code
                    self.feac_count = 0
                    self.rx.alarm("feac_code", d, code, cycle)
                    self.rx.alarm("feac_valid", d, 1, cycle)
            elif match:
                self.feac_candidate = code
                self.feac_count = 1
            else:
                self.feac_synced = False
                self.feac_count = 0
        elif not self.feac_synced and match:
            self.feac_synced = True
            self.feac_phase = 0
            self.feac_candidate = code
            self.feac_count = 1


class Ds2Framer:
    """F-bit hunt by elimination over 147 residues, M-bit alignment and destuffing by majority of three C bits."""

    HUNT, MSEARCH, SYNC = range(3)

    def __init__(self, receiver, index):
        self.rx = receiver
        self.index = index
        self.last = [0] * DS2_F_SPACING
        self.alive = [0] * DS2_F_SPACING
        self.residue = 0
        self.state = self.HUNT
        self.sweeps = 0
        self.survivors = 0
        self.candidate = 0
        self.candidate_bit = 0
        self.sub_pos = 0
        self.m_history = []
        self.pos = 0
        self.c_bits = [0] * 12
        self.f_window = []
        self.ds1 = [[] for _ in range(4)]

    def feed(self, bits, cycle):
        last, alive = self.last, self.alive
        kind_of, arg_of = DS2_KIND, DS2_ARG
        out = self.ds1
        for b in bits:

            # Hunt, kept current in every state
            r = self.residue
            state = self.state
            fresh = state == self.HUNT and self.sweeps <= 1
            survives = b != last[r] and (alive[r] or fresh)
            alive[r] = survives
            last[r] = b
            self.residue = r + 1 if r < DS2_F_SPACING - 1 else 0

            if state == self.HUNT:
                self._hunt(r, b, survives)
            elif state == self.MSEARCH:
                self._search(b, cycle)
            else:
                self._sync(b, cycle, out, kind_of, arg_of)

    def _restart(self):
        self.state = self.HUNT
        self.sweeps = 0
        self.survivors = 0

    def hold(self, cycle):
        """Out of frame with the DS3 above, so the hunt starts afresh once the DS3 delivers bits again."""
        self._restart()
        self.rx.alarm("ds2_lof", self.index, 1, cycle)

    def _hunt(self, r, b, survives):
        if survives:
            self.survivors = min(self.survivors + 1, 2)
            self.candidate = r
            self.candidate_bit = b
        if r < DS2_F_SPACING - 1:
            return

        # The sole survivor is F0 (98) or F1 (245) of a subframe, and the M search starts from this last bit
        if self.survivors == 1 and self.sweeps >= DS2_SWEEPS:
            self.state = self.MSEARCH
            self.sub_pos = (245 if self.candidate_bit else 98) + DS2_F_SPACING - 1 - self.candidate
            self.sub_pos %= DS2_SUBFRAME
            self.m_history = []
        elif self.survivors == 0:
            self.sweeps = 1
        else:
            self.sweeps = min(self.sweeps + 1, DS2_SWEEP_LIMIT)
        self.survivors = 0

    def _search(self, b, cycle):
        sp = self.sub_pos + 1
        if sp == DS2_SUBFRAME:
            sp = 0
        self.sub_pos = sp
        if sp == 0:
            self.m_history.append(b)
            if tuple(self.m_history[-3:]) == DS2_M_VALUES:
                self.state = self.SYNC
                self.pos = 2 * DS2_SUBFRAME
                self.f_window = []
                self.rx.alarm("ds2_lof", self.index, 0, cycle)
            elif len(self.m_history) >= DS2_M_WAIT:
                self._restart()
        elif sp == 98 and b != 0 or sp == 245 and b != 1:
            self._restart()

    def _sync(self, b, cycle, out, kind_of, arg_of):
        pos = self.pos + 1
        if pos == DS2_MFRAME:
            pos = 0
        self.pos = pos
        kind = kind_of[pos]
        if kind == INFO:
            i = arg_of[pos]
            out[i].append(b ^ (i & 1))
        elif kind == STUFF:
            i = arg_of[pos]
            c = self.c_bits
            if c[3 * i] + c[3 * i + 1] + c[3 * i + 2] < 2:
                out[i].append(b ^ (i & 1))
        elif kind == C_BIT:
            self.c_bits[arg_of[pos]] = b
        elif kind == F_BIT:
            error = b != arg_of[pos]
            if error:
                self.rx.event(CNT_DS2_F + self.index, cycle)
            self.f_window.append(error)
            del self.f_window[:-DS2_LOF_F_WINDOW]
            if sum(self.f_window) >= DS2_LOF_F_ERRORS:
                self._restart()
                self.rx.alarm("ds2_lof", self.index, 1, cycle)


ALARM_RESET = {"ds3_lof": 1, "ds3_ais": 0, "ds3_rdi": 0, "feac_valid": 0, "feac_code": 0,
               "sts_rdi": 0, "sts_plm": 0, "sts_lom": 0, "ds2_lof": 1}


class Receiver:
    """Three STS-1 demappers, DS3 framers and 21 DS2 framers, with counters, alarms and DS1 outputs."""

    def __init__(self):
        self.counters = [0] * 64
        self.events = []
        self.transitions = []
        self.state = {name: [value] * (21 if name == "ds2_lof" else 3) for name, value in ALARM_RESET.items()}
        self.demappers = [Sts1Demapper(self, d) for d in range(3)]
        self.ds3 = [Ds3Framer(self, d) for d in range(3)]
        self.ds2 = [Ds2Framer(self, n) for n in range(21)]
        self.ds1 = [[] for _ in range(84)]
        self.ds1_marks = [[] for _ in range(84)]

    def event(self, counter, cycle):
        self.counters[counter] += 1
        self.events.append((counter, cycle))

    def alarm(self, name, channel, value, cycle):
        if self.state[name][channel] != value:
            self.state[name][channel] = value
            self.transitions.append((cycle, name, channel, value))

    def feed_spe(self, d, spe, row_cycles, length=SPE_BYTES, marked=True):
        demapper = self.demappers[d]
        # since_j1 counts the bytes without a marker, and the flywheel expects J1 after each 783 bytes
        before = demapper.since_j1
        if marked:
            if demapper.locked and (before + 1) % SPE_BYTES:
                self.event(CNT_J1_MOVE + d, row_cycles[0])
            if before + 1 < SPE_BYTES:
                demapper.bip = None
            demapper.locked = True
            self.alarm("sts_lom", d, 0, row_cycles[0])
            before = -1
        demapper.since_j1 = before + length
        if before < STS_LOM_BYTES <= demapper.since_j1:
            self.alarm("sts_lom", d, 1, row_cycles[min(8, (STS_LOM_BYTES - before - 1) // SPE_COLUMNS)])

        for r in range(SPE_ROWS):
            present = min(SPE_COLUMNS, length - r * SPE_COLUMNS)
            if present <= 0:
                break
            cycle = row_cycles[r]
            bits = demapper.row(spe, r, cycle, present)
            framer = self.ds3[d]
            framer.feed(bits, cycle)
            for j in range(7):
                chunk = framer.ds2[j]
                if chunk:
                    framer.ds2[j] = []
                    ds2 = self.ds2[7 * d + j]
                    ds2.feed(chunk, cycle)
                    for i in range(4):
                        t = 28 * d + 4 * j + i
                        if ds2.ds1[i]:
                            self.ds1[t].extend(ds2.ds1[i])
                            ds2.ds1[i] = []
                            self.ds1_marks[t].append((len(self.ds1[t]), cycle))

            # Held once the bits from before a loss of frame are in, because the framer delivers none out of frame
            if not framer.in_frame:
                for j in range(7):
                    self.ds2[7 * d + j].hold(cycle)

    def status_at(self, cycle):
        """Alarm state after every transition up to and including cycle."""
        state = {name: [value] * (21 if name == "ds2_lof" else 3) for name, value in ALARM_RESET.items()}
        for when, name, channel, value in self.transitions:
            if when <= cycle:
                state[name][channel] = value
        return state
