"""Walk of the sequencer's programs in the configuration memory.

trace(image, entry, stored) follows one block's program from its entry
word, as the specification's section "Program execution" describes, and
returns the data words that the block runs, in order. A stage-dependent
word carries the stage state that it reads, with each chosen stream
named by the position of the SELECT that chose it. Two programs whose
traces are equal give the same packet, because the control words (END,
LOOP, NEXT, JUMP, a STORED that falls through, codes 12 to 15) act on
nothing but the walk and the stage state.

standard_trace(mode, stored) is the trace of the specification's image.
The tile model detects a block only when the trace of its program equals
the standard one for its mode and filter state, and raises
ProgramError otherwise.
"""

from model import gen_cmem

END, GRAM, PIVOT, FILTER, SELECT, BCOEF = 0, 1, 2, 3, 4, 5
EQUALIZE, WRITEBACK, LOOP, NEXT, STORED, JUMP = 6, 7, 8, 9, 10, 11
WORDS = 128

# a program that runs this many words without END holds the sequencer for good
STEP_LIMIT = 4096

MODE_NAMES = ("MRC", "MMSE", "SIC")


class ProgramError(Exception):
    pass


def fields(word):
    return {
        "op": word & 0xF,
        "a": (word >> 8) & 1,
        "b": (word >> 9) & 1,
        "c": (word >> 10) & 1,
        "source": (word >> 12) & 3,
        "index": (word >> 16) & 3,
        "passes": ((word >> 20) & 3) + 1,
        "count": (word >> 24) & 0xF,
        "target": (word >> 32) & 0x7F,
    }


def entry_of(prog, mode):
    return (prog >> (8 * mode)) & 0x7F


def trace(image, entry, stored):
    pc = entry
    stage = count = None
    chosen = [None] * 4
    removed = None
    data = []

    def known(*values):
        if any(value is None for value in values):
            raise ProgramError(f"word {pc} reads the stage state before a LOOP in its block")

    for _ in range(STEP_LIMIT):
        word = fields(image[pc])
        op = word["op"]
        following = (pc + 1) % WORDS

        if op == END:
            return data
        if op == GRAM:
            data.append(("gram", word["a"], word["b"]))
        elif op == PIVOT:
            if word["source"] == 1:
                known(stage, count, chosen[stage] if stage is not None else None)
                if stage != (count - 1) % 4:
                    data.append(("pivot", "chosen", chosen[stage]))
            else:
                data.append(("pivot", "field", word["index"]))
        elif op == FILTER:
            if word["a"]:
                known(stage, removed, chosen[stage] if stage is not None else None)
                data.append(("filter", 1, word["b"], word["c"], stage, chosen[stage], tuple(sorted(removed))))
            else:
                data.append(("filter", 0, word["b"], word["c"]))
        elif op == SELECT:
            known(stage, removed)
            chosen[stage] = len(data)
            data.append(("select", tuple(sorted(removed))))
        elif op == BCOEF:
            known(*chosen[:3])
            data.append(("bcoef", tuple(chosen[:3])))
        elif op == EQUALIZE:
            data.append(("equalize", word["passes"], tuple(chosen)))
        elif op == WRITEBACK:
            data.append(("writeback",))
        elif op == LOOP:
            stage, count, removed = 0, word["count"], set()
        elif op == NEXT:
            known(stage, count, removed, chosen[stage] if stage is not None else None)
            removed.add(chosen[stage])
            if stage + 1 < count:
                stage = (stage + 1) % 4
                following = word["target"]
        elif op == JUMP:
            following = word["target"]
        elif op == STORED and stored:
            data.append(("stored",))
            following = word["target"]
        pc = following
    raise ProgramError(f"no END within {STEP_LIMIT} words of entry {entry}")


def standard_trace(mode, stored):
    image = gen_cmem.assemble()
    return trace(image, gen_cmem.ENTRIES[MODE_NAMES[mode]], stored)


def check(image, prog, mode, stored):
    """Raise ProgramError unless the block's program runs the data words of
    the standard program of its mode."""
    entry = entry_of(prog, mode)
    if trace(image, entry, stored) != standard_trace(mode, stored):
        raise ProgramError(f"the {MODE_NAMES[mode]} program at word {entry} runs other data words "
                           f"than the standard one, which the model does not cover")
