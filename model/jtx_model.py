#!/usr/bin/env python3
# ============================================================================
# jtx_model.py
# Deodar-JTX reference model entry point
# ============================================================================

import argparse
import sys

from jtx_lane_model import (LANE_CTRL_FIELDS, LANE_CTRL_RESET, Injector, Lane,  # noqa: F401
                            LaneConfig, LaneRegisters, LineMultiblock, Receiver, build_block,
                            crc12, descramble_word, fec26, find_multiblock_start, gearbox,
                            half_blocks, idle_line_word, line_stream, multiblock_parity,
                            parse_sync_word, polarity, scramble_word, sync_word, ungearbox)
from jtx_top_model import (Playback, SampleMemory, Segment, Top, crossbar,  # noqa: F401
                           lane_words_of, selects_from_registers, selects_to_registers)

ID = 0x4A545801


# Lane words of a top configuration, then each lane's line stream
def top_line_streams(top, count, lane_configs, multiblock=0, scrambler_states=None):
    streams = []
    for lane, words in enumerate(top.lane_words(count)):
        state = scrambler_states[lane] if scrambler_states else 0
        streams.append(line_stream(words, lane_configs[lane], scrambler_state=state,
                                   multiblock=multiblock))
    return streams


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip().replace("_", "")
            if text:
                values.append(int(text, 16))
    return values


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Line stream of a lane word sequence")
    parser.add_argument("words", help="hex file of 64-bit lane words, one a line")
    parser.add_argument("--sh-mode", type=int, default=0)
    parser.add_argument("--scr-en", type=int, default=1)
    parser.add_argument("--emb-len", type=int, default=0)
    parser.add_argument("--cmd", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--invert", type=int, default=0, help="LANE_CTRL.INVERT")
    parser.add_argument("--state", type=lambda text: int(text, 0), default=0,
                        help="scrambler state before the first word")
    parser.add_argument("--block", type=int, default=0, help="block index of the first word")
    parser.add_argument("--multiblock", type=int, default=0,
                        help="multiblock index of the first word")
    arguments = parser.parse_args(argv)

    config = LaneConfig(arguments.sh_mode, arguments.scr_en, arguments.emb_len, arguments.cmd,
                        arguments.invert)
    output = line_stream(read_hex(arguments.words), config, arguments.state, arguments.block,
                         arguments.multiblock)
    for multiblock in output:
        print(f"// multiblock {multiblock.index} sync {multiblock.sync:08x}")
        for word, care in zip(multiblock.words, multiblock.care):
            print(f"{word:08x} {care:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
