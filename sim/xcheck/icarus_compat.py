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
    ("refine/ght_refine_solve.sv",
     "if (tag_sum.valid && tag_sum.last) state <= job_det ? JobEnd : Store;",
     "if (tag_sum.valid && tag_sum.last) state <= state_t'(job_det ? JobEnd : Store);"),
    ("refine/ght_refine.sv",
     "s_state <= s_next[2] ? S_REPORT_START : S_ROTATE_START;",
     "s_state <= solve_state_t'(s_next[2] ? S_REPORT_START : S_ROTATE_START);"),
    ("refine/ght_refine.sv",
     "s_state <= completed == 2'd3 ? S_REPORT_START : S_ROTATE_START;",
     "s_state <= solve_state_t'(completed == 2'd3 ? S_REPORT_START : S_ROTATE_START);"),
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
    ("refine/ght_refine_cordic.sv",
     "localparam logic signed [17:0] ATAN [12] = '{",
     "localparam logic [18*12-1:0] ATAN = {"),
    ("refine/ght_refine_cordic.sv",
     "z      <= y[19] ? z - ATAN[step] : z + ATAN[step];",
     "z      <= y[19] ? z - ATAN[18*(11-step) +: 18] : z + ATAN[18*(11-step) +: 18];"),
    ("refine/ght_refine_predict.sv",
     "localparam int ODD_COSINE [6] = '{16244, 15137, 12998, 9974, 6270, 2139};",
     "localparam logic [16*6-1:0] ODD_COSINE = {16'd16244, 16'd15137, 16'd12998, 16'd9974,\n"
     "                                             16'd6270, 16'd2139};"),
    ("refine/ght_refine_predict.sv", "ODD_COSINE[rb]", "int'(ODD_COSINE[16 * (5 - rb) +: 16])"),
    ("refine/ght_refine_predict.sv", "ODD_COSINE[11 - rb]",
     "int'(ODD_COSINE[16 * (5 - (11 - rb)) +: 16])"),
    ("refine/ght_refine_predict.sv", "ODD_COSINE[rb - 12]",
     "int'(ODD_COSINE[16 * (5 - (rb - 12)) +: 16])"),
    ("refine/ght_refine_predict.sv", "ODD_COSINE[23 - rb]",
     "int'(ODD_COSINE[16 * (5 - (23 - rb)) +: 16])"),

    # The tables of ght_refine_solve become flat vectors (see REGIONS), since a
    # variable index into a multi-dimensional packed array trips an assertion
    ("refine/ght_refine_solve.sv", "int'(DetMinor[c][term][0])",
     "int'(DetMinor[((c * 6 + term) * 2 + 0) * 5 +: 5])"),
    ("refine/ght_refine_solve.sv", "int'(DetMinor[c][term][1])",
     "int'(DetMinor[((c * 6 + term) * 2 + 1) * 5 +: 5])"),
    ("refine/ght_refine_solve.sv", "DetNegate[c][term];", "DetNegate[c * 6 + term];"),
    ("refine/ght_refine_solve.sv", "int'(MinorEntry[job][term][0])",
     "int'(MinorEntry[((job * 2 + term) * 2 + 0) * 4 +: 4])"),
    ("refine/ght_refine_solve.sv", "int'(MinorEntry[job][term][1])",
     "int'(MinorEntry[((job * 2 + term) * 2 + 1) * 4 +: 4])"),

    ("acc/ght_peak_search.sv",
     "key    = '{group: last.group, rb_word: last.word[10:8], field: winner.code[5:4],\n"
     "                   yc_word: last.word[7:4], row: winner.code[3:2],\n"
     "                   xc_word: last.word[3:0], column: winner.code[1:0]};",
     "key.group = last.group; key.rb_word = last.word[10:8]; key.field = winner.code[5:4];\n"
     "        key.yc_word = last.word[7:4]; key.row = winner.code[3:2];\n"
     "        key.xc_word = last.word[3:0]; key.column = winner.code[1:0];"),

]

# foreach over a member of a struct is not parsed, and a loop variable may not index
# a multi-dimensional packed array that is then bit or part selected, so these loops
# are unrolled. The ranges follow the loop bounds and TagStages.
UNROLL = [("vote/ght_vote_lane.sv", r"foreach \([\w.]+\[k\]\)", "k", range(3)),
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


# Constant functions that fill multi-dimensional packed tables through loop variables
# do not elaborate. The tables of ght_refine_solve are computed here the same way and
# written as literals, and the proof of the copies checks them against the functions.
def solve_tables():
    def entry_of(row, column):
        if column == 4:
            return 10 + row
        low, high = min(row, column), max(row, column)
        return low * 4 - low * (low - 1) // 2 + high - low

    def pair_of(p, q):
        return p * (9 - p) // 2 + q - p - 1

    minor = 0
    for m in range(20):
        row = 0 if m < 10 else 2
        for p in range(5):
            for q in range(p + 1, 5):
                if pair_of(p, q) == m % 10:
                    cells = ((0, 0, entry_of(row, p)), (0, 1, entry_of(row + 1, q)),
                             (1, 0, entry_of(row, q)), (1, 1, entry_of(row + 1, p)))
                    for term, side, value in cells:
                        minor |= value << (((m * 2 + term) * 2 + side) * 4)

    minors, negates = 0, 0
    for c in range(5):
        pair = 0
        for j in range(4):
            for k in range(j + 1, 4):
                col = [4 if x == c else x for x in range(4)]
                rest = [x for x in range(4) if x != j and x != k]
                first = pair_of(min(col[j], col[k]), max(col[j], col[k]))
                low, high = sorted((col[rest[0]], col[rest[1]]))
                second = 10 + pair_of(low, high)
                minors |= first << (((c * 6 + pair) * 2 + 0) * 5)
                minors |= second << (((c * 6 + pair) * 2 + 1) * 5)
                negate = (j + k) % 2 == 0
                negate ^= col[j] > col[k]
                negate ^= col[rest[0]] > col[rest[1]]
                negates |= int(negate) << (c * 6 + pair)
                pair += 1
    return (f"    localparam logic [319:0] MinorEntry = 320'h{minor:080x};\n"
            f"    localparam logic [299:0] DetMinor   = 300'h{minors:075x};\n"
            f"    localparam logic [29:0]  DetNegate  = 30'h{negates:08x};")


# Each region runs from the line that holds its first text, which must occur once, to
# the end of the next line that holds its second text, and is replaced by the result
# of its function
REGIONS = [("refine/ght_refine_solve.sv", "function automatic minor_table_t minor_entries();",
            "endfunction", lambda: "    // minor_entries() in the literal below"),
           ("refine/ght_refine_solve.sv", "function automatic det_table_t det_minors();",
            "endfunction", lambda: "    // det_minors() in the literal below"),
           ("refine/ght_refine_solve.sv", "function automatic det_sign_t det_negates();",
            "endfunction", lambda: "    // det_negates() in the literal below"),
           ("refine/ght_refine_solve.sv", "localparam minor_table_t MinorEntry = minor_entries();",
            "localparam det_sign_t    DetNegate  = det_negates();", solve_tables)]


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
    named = {entry[0] for entry in EDITS + UNROLL + REGIONS} | set(PLAIN_COPIES)
    missing = sorted(name for name in named if not os.path.exists(os.path.join(args.rtl, name)))
    if missing:
        print(f"icarus_compat: no RTL file {', '.join(missing)}, the rewrites need updating")
        return 1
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

    for name, first, last, make in REGIONS:
        if name not in copies:
            with open(os.path.join(args.rtl, name)) as source:
                copies[name] = source.read()
        text = copies[name]
        if text.count(first) != 1 or text.find(last, text.find(first)) < 0:
            print(f"icarus_compat: {name} does not hold the region {first} .. {last}")
            return 1
        start = text.rindex("\n", 0, text.index(first)) + 1
        end = text.index("\n", text.index(last, text.index(first)))
        copies[name] = text[:start] + make() + text[end:]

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
