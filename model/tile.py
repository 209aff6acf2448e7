"""Reference model of the tile as seen at its ports.

Tile() holds what the tile keeps between blocks: the state, generation bit,
matrix and filter of each filter index, the core registers and the sticky
error flags. It is driven by events in the order in which they take effect
in the tile, and it appends one packet for every block that starts.

    h_beats(beats, race=False)   h_axis beats, each (tdata, tuser, tlast)
    matrix(index, e, h, race=False)
                                 one well-formed matrix, h[r][c] = (I, Q)
    y_beats(beats)               y_axis beats, each (tdata, tuser, tlast)
    block(index, mode, mod, y)   one well-formed block, y[v][j] = (I, Q)
    write(register, value)       core register write, by address or name
    read(register)               the value that a read returns (None for STATUS)
    load_cmem(image)             128 configuration words written by software
    core_reset(), apb_reset()
    refused_access()             an APB access to the core refused in a reset

A block starts when its last beat is taken while CTRL.RUN is 1, or, when it
arrives with RUN clear, at the write that sets RUN. It samples N0,
LLR_SHIFT and PROG and looks up its index's state then. A linear MMSE
build writes its filter back after the events that follow it with
race=True, which stand for a matrix completing between the build's read
and its write-back. Any such matrix for the build's index drops the
write-back, also when two of them leave the generation bit as the build
read it.

Until load_cmem is called, the configuration memory holds the
specification's image. After it, the program of each block that runs one
must execute the data words of the standard program of its mode
(model.program), or the block raises ProgramError.

packets holds the expected packets, each a list of 64-bit beats, and
packet_info their index, mode, modulation, zero flag and epoch. The epoch
counts core resets: packets of an epoch that a core reset ended may leave
cut short or not at all, so only the last epoch is exact.

run(events) applies (method name, arguments...) tuples to a new Tile and
returns (packets, ERR, APB_STATUS).
"""

from model import array, llr, program

EMPTY, CHANNEL, FILTER = 0, 1, 2
MRC, MMSE, SIC = 0, 1, 2

ERR_H_FRAME = 1 << 0
ERR_Y_FRAME = 1 << 1
ERR_STATE = 1 << 2
ERR_PIVOT_SAT = 1 << 3
ERR_WB_DROP = 1 << 4

APB_CORE_IN_RESET = 1 << 0
APB_CORE_RESET_ERR = 1 << 1

REGISTERS = {
    "ID": 0x000, "APB_STATUS": 0x004, "CTRL": 0x010, "STATUS": 0x014,
    "ERR": 0x018, "N0": 0x020, "LLR_SHIFT": 0x024, "PROG": 0x028,
    "PIVOT_CYCLES": 0x030, "BLOCKS_DONE": 0x034,
}

VECTORS = 32
PROG_RESET = 0x00201000


def _s12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def _entries(tdata):
    return [(_s12(tdata >> (24 * c)), _s12(tdata >> (24 * c + 12))) for c in range(4)]


def _tdata(row):
    word = 0
    for c, (i, q) in enumerate(row):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * c)
    return word


class Tile:
    def __init__(self):
        self.packets = []
        self.packet_info = []
        self.epoch = 0
        self.apb_status = 0
        self.image = None
        self._reset_core()

    def _reset_core(self):
        self.state = [EMPTY] * 256
        self.generation = [0] * 256
        self.channel = [None] * 256
        self.filter = [None] * 256
        self.run_bit = 0
        self.n0 = 0x00010000
        self.llr_shift = 3
        self.prog = None
        self.err = 0
        self.pivot_cycles = 0
        self.blocks_done = 0
        self.waiting = []
        self.write_back = None
        self.h_beats_held = []
        self.h_discard = False
        self.y_beats_held = []
        self.y_discard = False

    # matrix stream

    def h_beats(self, beats, race=False):
        if not race:
            self._commit()
        for tdata, tuser, tlast in beats:
            if self.h_discard:
                self.h_discard = not tlast
                continue
            self.h_beats_held.append((tdata, tuser))
            if tlast and len(self.h_beats_held) < 4:
                self.h_beats_held = []
                self.err |= ERR_H_FRAME
            elif len(self.h_beats_held) == 4:
                held = self.h_beats_held
                self.h_beats_held = []
                if not tlast:
                    self.err |= ERR_H_FRAME
                    self.h_discard = True
                    continue
                tuser = held[0][1]
                exponent = (tuser >> 8) & 0xFF
                if exponent & 0x80:
                    exponent -= 0x100
                self._store_matrix(tuser & 0xFF, exponent, [_entries(t) for t, _ in held])

    def matrix(self, index, exponent, h, race=False):
        tuser = (index & 0xFF) | ((exponent & 0xFF) << 8)
        self.h_beats([(_tdata(h[r]), tuser if r == 0 else 0, r == 3) for r in range(4)], race)

    def _store_matrix(self, index, exponent, h):
        if self.write_back is not None and self.write_back[0] == index:
            self.write_back = (*self.write_back[:3], True)
        self.state[index] = CHANNEL
        self.generation[index] ^= 1
        self.channel[index] = (h, exponent)

    # vector stream

    def y_beats(self, beats):
        self._commit()
        for tdata, tuser, tlast in beats:
            if self.y_discard:
                self.y_discard = not tlast
                continue
            self.y_beats_held.append((tdata, tuser))
            count = len(self.y_beats_held)
            if tlast or count == VECTORS:
                held = self.y_beats_held
                self.y_beats_held = []
                bad = not (tlast and count == VECTORS)
                if count == VECTORS and not tlast:
                    self.y_discard = True
                self._arrive(held, bad)

    def block(self, index, mode, mod, y):
        tuser = (index & 0xFF) | ((mode & 3) << 8) | ((mod & 3) << 10)
        self.y_beats([(_tdata(y[v]), tuser if v == 0 else 0, v == VECTORS - 1) for v in range(VECTORS)])

    def _arrive(self, held, bad):
        tuser = held[0][1]
        mode = (tuser >> 8) & 3
        header = {"index": tuser & 0xFF, "mode": mode, "mod": (tuser >> 10) & 3,
                  "bad": bad or mode == 3, "y": [_entries(t) for t, _ in held]}
        if header["bad"]:
            self.err |= ERR_Y_FRAME
        self.waiting.append(header)
        if self.run_bit:
            self._start_waiting()

    # blocks

    def _start_waiting(self):
        while self.waiting:
            self._commit()
            self._start(self.waiting.pop(0))

    def _start(self, blk):
        index, mode, mod = blk["index"], blk["mode"], blk["mod"]
        state = self.state[index]
        result = None
        stored = mode == MMSE and state == FILTER
        if self.image is not None and not blk["bad"] and (stored or state == CHANNEL):
            program.check(self.image, PROG_RESET if self.prog is None else self.prog, mode, stored)
        if blk["bad"]:
            pass
        elif stored:
            h, exponent = self.channel[index]
            result = array.detect_block(h, exponent, blk["y"], mode, self.n0, stored=self.filter[index])
        elif state == CHANNEL:
            h, exponent = self.channel[index]
            result = array.detect_block(h, exponent, blk["y"], mode, self.n0)
            if mode == MMSE:
                self.write_back = (index, self.generation[index], result["filter"], False)
        else:
            self.err |= ERR_STATE

        if result is None:
            beats = [0] * (VECTORS * (mod + 1))
        else:
            if result["pivot_sat"]:
                self.err |= ERR_PIVOT_SAT
            if result.get("pivot_cycles") and not (mode == MMSE and state == FILTER):
                self.pivot_cycles = max(self.pivot_cycles, max(result["pivot_cycles"]))
            values = llr.llr_block(result["passes"], result["gains"], result["order"],
                                   result["bcoef"], mode, mod, self.llr_shift)
            beats = llr.pack(values)
        self.packets.append(beats)
        self.packet_info.append({"index": index, "mode": mode, "mod": mod,
                                 "zero": result is None, "epoch": self.epoch})
        self.blocks_done += 1

    def _commit(self):
        if self.write_back is None:
            return
        index, generation, record, overwritten = self.write_back
        self.write_back = None
        if not overwritten and self.generation[index] == generation and self.state[index] == CHANNEL:
            self.state[index] = FILTER
            self.filter[index] = record
        else:
            self.err |= ERR_WB_DROP

    # registers

    def write(self, register, value):
        self._commit()
        address = REGISTERS.get(register, register)
        if address == REGISTERS["APB_STATUS"]:
            self.apb_status &= ~(value & APB_CORE_RESET_ERR)
        elif address == REGISTERS["CTRL"]:
            self.run_bit = value & 1
            if self.run_bit:
                self._start_waiting()
        elif address == REGISTERS["ERR"]:
            self.err &= ~value
        elif address == REGISTERS["N0"]:
            self.n0 = value & 0xFFFFFFFF
        elif address == REGISTERS["LLR_SHIFT"]:
            self.llr_shift = value & 7
        elif address == REGISTERS["PROG"]:
            self.prog = value & 0x007F7F7F
        elif address == REGISTERS["PIVOT_CYCLES"]:
            self.pivot_cycles = 0

    def read(self, register):
        self._commit()
        address = REGISTERS.get(register, register)
        values = {
            REGISTERS["ID"]: 0x4D444554,
            REGISTERS["APB_STATUS"]: self.apb_status,
            REGISTERS["CTRL"]: self.run_bit,
            REGISTERS["ERR"]: self.err,
            REGISTERS["N0"]: self.n0,
            REGISTERS["LLR_SHIFT"]: self.llr_shift,
            REGISTERS["PIVOT_CYCLES"]: self.pivot_cycles,
            REGISTERS["BLOCKS_DONE"]: self.blocks_done & 0xFFFFFFFF,
        }
        return values.get(address)

    # configuration memory, kept through a core reset

    def load_cmem(self, image):
        self.image = list(image)

    # resets

    def core_reset(self):
        self._reset_core()
        self.epoch += 1

    def apb_reset(self):
        self.apb_status &= ~APB_CORE_RESET_ERR

    def refused_access(self):
        self.apb_status |= APB_CORE_RESET_ERR


def run(events):
    tile = Tile()
    for name, *args in events:
        getattr(tile, name)(*args)
    tile._commit()
    return tile.packets, tile.err, tile.apb_status
