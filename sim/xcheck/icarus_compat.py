#!/usr/bin/env python3
"""Copies of the RTL files that Icarus 13 cannot parse, rewritten into equivalent forms."""
import argparse
import os
import re
import sys

# Every edit names the file, the exact text, its replacement and how often it occurs
# when not once. A text that is no longer found stops the script, so that a changed
# RTL file is never checked through a stale copy.
EDITS = [
    # Unpacked and packed array parameters are not supported. Every arctangent is
    # positive, so the unsigned part select adds the same bits.
    ("front/ght_cordic.sv",
     "localparam logic signed [16:0] ATAN [STAGES] = '{",
     "localparam logic [17*STAGES-1:0] ATAN = {"),
    ("front/ght_cordic.sv",
     "z[i+1] <= z[i] + ATAN[i];",
     "z[i+1] <= z[i] + ATAN[17*(STAGES-1-i) +: 17];"),
    ("front/ght_cordic.sv",
     "z[i+1] <= z[i] - ATAN[i];",
     "z[i+1] <= z[i] - ATAN[17*(STAGES-1-i) +: 17];"),

    # A parameter imported in the module header is not found in a parameter override.
    # A file found through -y loses its header imports altogether, and every copy here
    # is named on the command line, so ght_frontend is copied unchanged as well.
    ("front/ght_capture.sv",
     ".WIDTH      (ENTRY_WIDTH),",
     ".WIDTH      (ght_front_pkg::ENTRY_WIDTH),"),

    # Unpacked arrays of a struct crash Icarus at a member select. The array is only
    # indexed by element, so a packed array with the same indices holds the same.
    ("acc/ght_peak_search.sv",
     "tag_t        tag [1:TagStages];",
     "tag_t [TagStages:1] tag;"),

    # A conditional of two enum labels needs a cast to the enum
    ("mem/ght_table_store.sv",
     "state <= index + 1'b1 == 10'(pending_points) ? CHECK_END : CHECK_READ;",
     "state <= state_t'(index + 1'b1 == 10'(pending_points) ? CHECK_END : CHECK_READ);"),
    ("mem/ght_table_store.sv",
     "state <= index == 10'(pending_points) + 10'd1 ? COPY_DRAIN : COPY_READ;",
     "state <= state_t'(index == 10'(pending_points) + 10'd1 ? COPY_DRAIN : COPY_READ);"),
    ("readback/ght_readback.sv",
     "state           <= (lines_left == 9'd1) ? IDLE : FETCH;",
     "state           <= state_t'((lines_left == 9'd1) ? IDLE : FETCH);"),
    ("net/ght_cmd.sv",
     "resume     <= opcode[0] ? COMMIT_CRC_HIGH : COMMIT_POINTS;",
     "resume     <= state_t'(opcode[0] ? COMMIT_CRC_HIGH : COMMIT_POINTS);"),
    ("net/ght_mac_rx.sv",
     "state <= holding ? ODD_TAIL : MARKER;",
     "state <= state_t'(holding ? ODD_TAIL : MARKER);"),
    ("net/ght_mac_tx.sv",
     "if (in_last) state <= (length < 6'd59) ? PAD : FCS;",
     "if (in_last) state <= state_t'((length < 6'd59) ? PAD : FCS);"),

    # Named assignment patterns of a struct
    ("acc/ght_peak_search.sv",
     "tag[1] <= '{valid: read_valid, pass: pass, group: group, word: word};",
     "tag[1].valid <= read_valid; tag[1].pass <= pass; tag[1].group <= group; "
     "tag[1].word <= word;"),
    ("acc/ght_peak_search.sv",
     "key    = '{group: last.group, rb_word: last.word[10:8], field: winner.code[5:4],\n"
     "                   yc_word: last.word[7:4], row: winner.code[3:2],\n"
     "                   xc_word: last.word[3:0], column: winner.code[1:0]};",
     "key.group = last.group; key.rb_word = last.word[10:8]; key.field = winner.code[5:4];\n"
     "        key.yc_word = last.word[7:4]; key.row = winner.code[3:2];\n"
     "        key.xc_word = last.word[3:0]; key.column = winner.code[1:0];"),
    ("net/ght_result.sv",
     "incoming[peak] = '{valid: peak_valid[peak], found: detected[peak],\n"
     "                               count: peak_count[peak], scale: peak_scale[peak],\n"
     "                               rb: peak_rb[peak], yc: peak_yc[peak], xc: peak_xc[peak]};",
     "incoming[peak].valid = peak_valid[peak]; incoming[peak].found = detected[peak];\n"
     "            incoming[peak].count = peak_count[peak]; incoming[peak].scale = peak_scale[peak];\n"
     "            incoming[peak].rb = peak_rb[peak]; incoming[peak].yc = peak_yc[peak];\n"
     "            incoming[peak].xc = peak_xc[peak];"),

]

# foreach over a member of a struct is not parsed, and a loop variable may not index
# a multi-dimensional packed array that is then bit or part selected, so these loops
# are unrolled. The ranges follow Banks, Lanes and TagStages.
UNROLL = [("vote/ght_vote_lane.sv", r"foreach \([\w.]+\[k\]\)", "k", range(3)),
          ("acc/ght_crossbar.sv", r"for \(int b = 0; b < Banks; b\+\+\)", "b", range(12)),
          ("acc/ght_crossbar.sv", r"for \(int l = 0; l < Lanes; l\+\+\)", "l", range(8)),
          ("acc/ght_accumulator.sv", r"for \(int l = 0; l < 8; l\+\+\)", "l", range(8)),
          ("acc/ght_peak_search.sv", r"for \(int n = 1; n <= TagStages; n\+\+\)", "n", range(1, 10)),
          ("acc/ght_peak_search.sv", r"for \(int n = 2; n <= TagStages; n\+\+\)", "n", range(2, 10)),
          ("acc/ght_peak_search.sv", r"for \(int p = 0; p < 3; p\+\+\)", "p", range(3)),
          ("acc/ght_peak_search.sv", r"for \(int f = 0; f < 3; f\+\+\)", "f", range(3)),
          ("acc/ght_peak_search.sv", r"for \(int b = 0; b < 12; b\+\+\)", "b", range(12)),
          ("acc/ght_peak_search.sv", r"for \(int m = 0; m < 4; m\+\+\)", "m", range(4)),
          ("acc/ght_peak_search.sv", r"for \(int m = 0; m < 3; m\+\+\)", "m", range(3))]
UNROLL += [("acc/ght_peak_search.sv", rf"for \(int i = 0; i < {count}; i\+\+\)", "i", range(count))
           for count in (18, 9, 4, 2)]
UNROLL += [("net/ght_result.sv", r"for \(int peak = 0; peak < 4; peak\+\+\)", "peak", range(4))]

PLAIN_COPIES = ["front/ght_frontend.sv"]


def loop_body(text, start):
    """End of the statement that begins at start."""
    position = re.compile(r"\s*").match(text, start).end()
    if re.match(r"begin\b", text[position:]):
        depth = 0
        for token in re.finditer(r"\b(begin|end)\b", text[position:]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                return position + token.end()
        raise ValueError("unbalanced begin")
    keyword = re.match(r"(for|if)\s*\(", text[position:])
    if keyword:
        depth = 0
        for index in range(position + keyword.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        end = loop_body(text, index + 1)
        other = re.compile(r"\s*else\b").match(text, end)
        if keyword.group(1) == "if" and other:
            end = loop_body(text, other.end())
        return end
    return text.index(";", position) + 1


def unroll(text, header, variable, indices):
    pattern = re.compile(header)
    while True:
        match = pattern.search(text)
        if not match:
            return text
        end = loop_body(text, match.end())
        body = text[match.end():end]
        copies = [re.sub(r"\b" + variable + r"\b", str(index), body) for index in indices]
        text = text[:match.start()] + "begin" + "".join(copies) + " end" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    copies = {}
    for name, old, new, *count in EDITS:
        expected = count[0] if count else 1
        if name not in copies:
            with open(os.path.join(args.rtl, name)) as source:
                copies[name] = source.read()
        if copies[name].count(old) != expected:
            print(f"icarus_compat: {name} does not hold {expected} of: {old.splitlines()[0]}")
            return 1
        copies[name] = copies[name].replace(old, new)

    for name in PLAIN_COPIES:
        with open(os.path.join(args.rtl, name)) as source:
            copies[name] = source.read()

    for name, header, variable, indices in UNROLL:
        if name not in copies:
            with open(os.path.join(args.rtl, name)) as source:
                copies[name] = source.read()
        copies[name] = unroll(copies[name], header, variable, indices)

    for name, text in copies.items():
        with open(os.path.join(args.out, os.path.basename(name)), "w") as copy:
            copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
