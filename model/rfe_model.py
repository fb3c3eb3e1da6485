#!/usr/bin/env python3
# ==========================================================================
# rfe_model.py
# Bit-exact reference model of the retrieval fusion engine
# ==========================================================================

import argparse
import pathlib
import sys

import numpy as np

# ------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------

STREAMS = 4
DOCS = 4096
DIMS = 128
TERMS = 1024
TOPK = 16
FRAME_WORDS = 64
FRAME_BEATS = 32
CAND_BEATS = 8
CANDS_PER_STREAM = 1024
QUERY_BEATS = FRAME_BEATS + CANDS_PER_STREAM * CAND_BEATS
SPARSE_MAX = 65535

KIND_LIST = 0
KIND_END = 1

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1

# error register fields
ERR_POST_LAST = 0
ERR_POST_DOCID = 4
ERR_POST_KIND = 8
ERR_EMB_LAST = 12


# ------------------------------------------------------------------------
# Query frame
# ------------------------------------------------------------------------

class Query:
    """The contents of one query: frame fields and candidate embeddings."""

    def __init__(self, qvec, w_dense, w_sparse, weights, emb, filler=None):
        self.qvec = np.asarray(qvec, dtype=np.int64)
        self.w_dense = int(w_dense)
        self.w_sparse = int(w_sparse)
        self.weights = np.asarray(weights, dtype=np.int64)
        self.emb = np.asarray(emb, dtype=np.int64)
        self.filler = filler if filler is not None else [0] * FRAME_WORDS
        assert self.qvec.shape == (DIMS,)
        assert self.weights.shape == (TERMS,)
        assert self.emb.shape == (DOCS, DIMS)


def bytes_to_int(values):
    """Little-endian bytes (signed or unsigned) to an unsigned integer."""
    result = 0
    for k, value in enumerate(values):
        result |= (int(value) & 0xFF) << (8 * k)
    return result


def int_to_bytes(value, count, signed):
    out = [(value >> (8 * k)) & 0xFF for k in range(count)]
    if signed:
        out = [b - 256 if b > 127 else b for b in out]
    return out


def frame_words(query):
    """The 64 words of 256 bits that carry a query frame."""
    words = list(query.filler)
    for w in range(4):
        words[w] = bytes_to_int(query.qvec[32 * w:32 * w + 32])
    words[4] = (query.filler[4] & ~0xFFFF & MASK256) | query.w_dense | (query.w_sparse << 8)
    for w in range(32):
        words[32 + w] = bytes_to_int(query.weights[32 * w:32 * w + 32])
    return words


def decode_frame(words):
    """Query vector, fusion weights and term weights from 64 frame words."""
    qvec = []
    for i in range(DIMS):
        qvec.append(int_to_bytes(words[i // 32], 32, True)[i % 32])
    w_dense = words[4] & 0xFF
    w_sparse = (words[4] >> 8) & 0xFF
    weights = []
    for t in range(TERMS):
        weights.append((words[32 + t // 32] >> (8 * (t % 32))) & 0xFF)
    return np.array(qvec, dtype=np.int64), w_dense, w_sparse, np.array(weights, dtype=np.int64)


# ------------------------------------------------------------------------
# Embedding streams
# ------------------------------------------------------------------------

def embedding_beats(query, stream):
    """One query on embedding stream s as (data, last) beats."""
    words = frame_words(query)
    beats = []
    for k in range(16):
        word = words[16 * stream + k]
        beats.append((word & MASK128, 0))
        beats.append((word >> 128, 1 if k == 15 else 0))
    shard = query.emb[stream::STREAMS]
    for c in range(CANDS_PER_STREAM):
        for k in range(CAND_BEATS):
            data = bytes_to_int(shard[c, 16 * k:16 * k + 16])
            beats.append((data, 1 if k == CAND_BEATS - 1 else 0))
    return beats


def expected_emb_last(index):
    """The last flag that the count puts on beat index of a query."""
    if index < FRAME_BEATS:
        return 1 if index == FRAME_BEATS - 1 else 0
    return 1 if (index - FRAME_BEATS) % CAND_BEATS == CAND_BEATS - 1 else 0


def decode_embeddings(streams_beats):
    """Queries from the four embedding streams, framed by count.

    Returns the list of (words, emb) per query and the EMB_LAST error mask.
    """
    counts = {len(b) for b in streams_beats}
    assert len(counts) == 1 and counts.pop() % QUERY_BEATS == 0
    query_count = len(streams_beats[0]) // QUERY_BEATS
    errors = 0
    queries = []
    for q in range(query_count):
        words = [0] * FRAME_WORDS
        emb = np.zeros((DOCS, DIMS), dtype=np.int64)
        for s, beats in enumerate(streams_beats):
            part = beats[q * QUERY_BEATS:(q + 1) * QUERY_BEATS]
            for index, (data, last) in enumerate(part):
                if last != expected_emb_last(index):
                    errors |= 1 << (ERR_EMB_LAST + s)
            for k in range(16):
                low = part[2 * k][0]
                high = part[2 * k + 1][0]
                words[16 * s + k] = low | (high << 128)
            for c in range(CANDS_PER_STREAM):
                doc = 4 * c + s
                for k in range(CAND_BEATS):
                    data = part[FRAME_BEATS + CAND_BEATS * c + k][0]
                    emb[doc, 16 * k:16 * k + 16] = int_to_bytes(data, 16, True)
        queries.append((words, emb))
    return queries, errors


# ------------------------------------------------------------------------
# Posting streams
# ------------------------------------------------------------------------

def header_beat(kind, count=0, base=0, term=0, unused=0):
    """A header beat; unused carries the bits that the block ignores."""
    data = (kind & 3) << 62
    data |= (count & 0xFFF) << 32
    data |= (base & 0xFFF) << 16
    data |= term & 0x3FF
    ignored = (0x3FFFF << 44) | (0xF << 28) | (0x3F << 10)
    return data | (unused & ignored)


def list_beats(term, base, postings, unused=0, filler=0):
    """A list of (delta, impact) postings as beats; filler fills idle slots."""
    count = len(postings)
    beats = [(header_beat(KIND_LIST, count, base, term, unused), 1 if count == 0 else 0)]
    for b in range((count + 3) // 4):
        data = filler & MASK64
        for k in range(4):
            i = 4 * b + k
            if i < count:
                delta, impact = postings[i]
                data &= ~(0xFFFF << (16 * k))
                data |= ((delta & 0xFF) << (16 * k + 8)) | ((impact & 0xFF) << (16 * k))
        beats.append((data, 1 if 4 * b + 4 >= count else 0))
    return beats


def end_beat(unused=0):
    return (header_beat(KIND_END) | (unused & ((1 << 62) - 1)), 1)


def decode_postings(beats):
    """Postings per query from one posting stream, framed by count.

    Returns the list of queries, each a list of (doc, term, impact) that are
    accumulated, and the error flags (post_last, post_docid, post_kind) and
    the dropped count. A trailing query without its end-of-query header is
    returned as incomplete in the last element.
    """
    queries = []
    current = []
    post_last = False
    post_docid = False
    post_kind = False
    dropped = 0
    index = 0
    while index < len(beats):
        data, last = beats[index]
        index += 1
        kind = (data >> 62) & 3
        if kind == KIND_END:
            if last != 1:
                post_last = True
            queries.append(current)
            current = []
            continue
        if kind != KIND_LIST:
            if last != 1:
                post_last = True
            post_kind = True
            continue
        count = (data >> 32) & 0xFFF
        base = (data >> 16) & 0xFFF
        term = data & 0x3FF
        if last != (1 if count == 0 else 0):
            post_last = True
        doc = base
        beat_count = (count + 3) // 4
        for b in range(beat_count):
            if index >= len(beats):
                raise ValueError("posting stream ends inside a list")
            pdata, plast = beats[index]
            index += 1
            if plast != (1 if b == beat_count - 1 else 0):
                post_last = True
            for k in range(4):
                i = 4 * b + k
                if i >= count:
                    break
                field = (pdata >> (16 * k)) & 0xFFFF
                delta = field >> 8
                impact = field & 0xFF
                doc = (doc if i > 0 else base) + delta
                if doc >= DOCS:
                    post_docid = True
                    dropped += 1
                elif impact != 0:
                    current.append((doc, term, impact))
    return queries, current, (post_last, post_docid, post_kind), dropped


# ------------------------------------------------------------------------
# Scoring and results
# ------------------------------------------------------------------------

def dense_scores(query):
    return query.emb @ query.qvec


def sparse_scores(query, postings):
    """Saturating sums; all terms are positive, so the order is free."""
    total = np.zeros(DOCS, dtype=np.int64)
    for doc, term, impact in postings:
        total[doc] += impact * int(query.weights[term])
    return np.minimum(total, SPARSE_MAX)


def fused_scores(query, postings):
    fused = query.w_dense * dense_scores(query) + query.w_sparse * sparse_scores(query, postings)
    assert fused.min() >= -(1 << 31) and fused.max() < (1 << 31)
    return fused


def ranked(docs, fused):
    """Doc IDs in rank order: higher score first, then lower doc ID."""
    docs = np.asarray(docs)
    return docs[np.lexsort((docs, -fused[docs]))]


def top_results(fused):
    """The 16 best of each shard, merged into the 16 best of the query."""
    shard_best = [ranked(np.arange(s, DOCS, STREAMS), fused)[:TOPK] for s in range(STREAMS)]
    merged = ranked(np.concatenate(shard_best), fused)[:TOPK]
    return [(int(doc), int(fused[doc])) for doc in merged]


def result_beat(score, doc, rank, number):
    return (score & 0xFFFFFFFF) | (doc << 32) | (rank << 44) | ((number & 0xFFFF) << 48)


def query_results(query, postings, number):
    beats = []
    for rank, (doc, score) in enumerate(top_results(fused_scores(query, postings))):
        beats.append(result_beat(score, doc, rank, number))
    return beats


def run_streams(emb_streams, post_streams):
    """Everything seen at the result port and in ERROR and DROP_COUNT."""
    frames, errors = decode_embeddings(emb_streams)
    post_queries = []
    dropped = 0
    for s, beats in enumerate(post_streams):
        queries, rest, flags, drops = decode_postings(beats)
        if rest:
            raise ValueError(f"posting stream {s} ends inside a query")
        post_queries.append(queries)
        dropped += drops
        errors |= int(flags[0]) << (ERR_POST_LAST + s)
        errors |= int(flags[1]) << (ERR_POST_DOCID + s)
        errors |= int(flags[2]) << (ERR_POST_KIND + s)
    results = []
    for number, (words, emb) in enumerate(frames):
        qvec, w_dense, w_sparse, weights = decode_frame(words)
        query = Query(qvec, w_dense, w_sparse, weights, emb, filler=words)
        postings = []
        for s in range(STREAMS):
            postings += post_queries[s][number]
        results += query_results(query, postings, number)
    return results, errors, dropped


# ------------------------------------------------------------------------
# Test case generator
# ------------------------------------------------------------------------

def random_query(rng):
    qvec = rng.integers(-128, 128, DIMS)
    weights = rng.integers(0, 256, TERMS)
    emb = rng.integers(-128, 128, (DOCS, DIMS))
    filler = [int.from_bytes(rng.bytes(32), "little") for _ in range(FRAME_WORDS)]
    w_dense = int(rng.integers(0, 256))
    w_sparse = int(rng.integers(0, 256))
    return Query(qvec, w_dense, w_sparse, weights, emb, filler)


def random_postings(rng, base, count):
    """Short lists of random deltas that stay within doc ID 4095."""
    postings = []
    doc = base
    for i in range(count):
        delta = int(rng.integers(0, 48))
        if rng.random() < 0.05:
            delta = 255
        if doc + delta >= DOCS:
            delta = 0
        doc += delta
        impact = 0 if rng.random() < 0.1 else int(rng.integers(1, 256))
        postings.append((delta, impact))
    return postings


def random_postings_query(rng):
    """Accumulated postings of a few random lists, for the self-check."""
    queries, _, _, _ = decode_postings(random_stream(rng, 20) + [end_beat()])
    return queries[0]


def random_stream(rng, lists):
    beats = []
    for _ in range(lists):
        count = int(rng.integers(0, 14))
        base = int(rng.integers(0, DOCS))
        term = int(rng.integers(0, TERMS))
        unused = int.from_bytes(rng.bytes(8), "little")
        filler = int.from_bytes(rng.bytes(8), "little")
        beats += list_beats(term, base, random_postings(rng, base, count), unused, filler)
    return beats


def generate(seed, query_count, lists):
    rng = np.random.default_rng(seed)
    emb_streams = [[] for _ in range(STREAMS)]
    post_streams = [[] for _ in range(STREAMS)]
    for _ in range(query_count):
        query = random_query(rng)
        for s in range(STREAMS):
            emb_streams[s] += embedding_beats(query, s)
            post_streams[s] += random_stream(rng, lists if s != STREAMS - 1 else 0)
            post_streams[s].append(end_beat())
    results, errors, dropped = run_streams(emb_streams, post_streams)
    assert errors == 0 and dropped == 0
    return emb_streams, post_streams, results


def write_hex(path, header, lines):
    with open(path, "w") as out:
        out.write(f"// {header}\n")
        for line in lines:
            out.write(line + "\n")


def write_case(directory, name, command, emb_streams, post_streams, results):
    header = f"generated by {command}; do not edit"
    directory = pathlib.Path(directory)
    for s in range(STREAMS):
        write_hex(directory / f"{name}_emb{s}.hex", header,
                  [f"{(last << 128) | data:033x}" for data, last in emb_streams[s]])
        write_hex(directory / f"{name}_post{s}.hex", header,
                  [f"{(last << 64) | data:017x}" for data, last in post_streams[s]])
    write_hex(directory / f"{name}_res.hex", header, [f"{beat:016x}" for beat in results])
    sizes = [len(emb_streams[0])] + [len(b) for b in post_streams] + [len(results)]
    write_hex(directory / f"{name}_size.hex", header, [f"{size:08x}" for size in sizes])


def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def check_case(directory, name):
    """Recompute a committed case from its stimulus and compare."""
    directory = pathlib.Path(directory)
    emb_streams = []
    post_streams = []
    for s in range(STREAMS):
        emb_streams.append([(v & MASK128, v >> 128) for v in read_hex(directory / f"{name}_emb{s}.hex")])
        post_streams.append([(v & MASK64, v >> 64) for v in read_hex(directory / f"{name}_post{s}.hex")])
    expected = read_hex(directory / f"{name}_res.hex")
    results, errors, dropped = run_streams(emb_streams, post_streams)
    return results == expected and errors == 0 and dropped == 0


# ------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------

def selftest(break_expectation=False):
    failures = []

    def expect(name, got, want):
        if break_expectation and name == "hand score":
            want = want + 1
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # frame round trip
    rng = np.random.default_rng(7)
    query = random_query(rng)
    qvec, w_dense, w_sparse, weights = decode_frame(frame_words(query))
    expect("frame query vector", list(qvec), list(query.qvec))
    expect("frame weights", (w_dense, w_sparse), (query.w_dense, query.w_sparse))
    expect("frame term weights", list(weights), list(query.weights))

    # stream layout
    beats = embedding_beats(query, 2)
    expect("embedding beats", len(beats), QUERY_BEATS)
    expect("embedding last", [b[1] for b in beats[:33]], [0] * 31 + [1, 0])
    expect("term weight 37", (beats[2][0] >> 40) & 0xFF, int(query.weights[37]))
    expect("candidate byte", int_to_bytes(beats[32 + 8 * 3 + 5][0], 16, True)[9],
           int(query.emb[4 * 3 + 2, 16 * 5 + 9]))

    # worked example
    qvec = np.ones(DIMS, dtype=np.int64)
    emb = np.zeros((DOCS, DIMS), dtype=np.int64)
    emb[5, :] = 2
    emb[9, :] = -1
    weights = np.zeros(TERMS, dtype=np.int64)
    weights[3] = 10
    weights[700] = 255
    small = Query(qvec, 1, 2, weights, emb)
    stream = list_beats(3, 5, [(0, 7)]) + [end_beat()]
    queries, _, flags, dropped = decode_postings(stream)
    expect("hand postings", queries, [[(5, 3, 7)]])
    fused = fused_scores(small, queries[0])
    expect("hand score", int(fused[5]), 256 + 2 * 70)
    expect("hand negative", int(fused[9]), -128)
    top = top_results(fused)
    expect("hand rank 0", top[0], (5, 396))
    expect("hand ties", [doc for doc, _ in top[1:4]], [0, 1, 2])
    beat = query_results(small, queries[0], 65537)[15]
    expect("result beat", beat, (0x0001 << 48) | (15 << 44) | (16 << 32) | 0)
    worst = result_beat(-128, 9, 3, 2)
    expect("negative beat", worst, 0x0002_3009_FFFF_FF80)

    # saturation, impact 0 and slots past the count
    stream = list_beats(700, 100, [(0, 255), (0, 255), (30, 0), (0, 1), (255, 9)], filler=MASK64)
    stream += [end_beat()]
    queries, _, flags, dropped = decode_postings(stream)
    expect("decode skip", queries[0], [(100, 700, 255), (100, 700, 255), (130, 700, 1), (385, 700, 9)])
    sparse = sparse_scores(small, queries[0])
    expect("saturation", (int(sparse[100]), int(sparse[130])), (SPARSE_MAX, 255))
    expect("clean flags", (flags, dropped), ((False, False, False), 0))

    # malformed input
    stream = list_beats(1, 4090, [(3, 1), (3, 2), (3, 3), (0, 0)])
    stream[1] = (stream[1][0], 0)
    stream += [(header_beat(2, count=8), 1), end_beat()]
    queries, _, flags, dropped = decode_postings(stream)
    expect("drop past 4095", (queries[0], dropped), ([(4093, 1, 1)], 3))
    expect("error flags", flags, (True, True, True))

    # tie of equal scores across partitions and within one
    emb = np.zeros((DOCS, DIMS), dtype=np.int64)
    emb[[4095, 2049, 2050, 2051, 6, 10], :] = 3
    tied = Query(np.ones(DIMS, dtype=np.int64), 1, 0, np.zeros(TERMS, dtype=np.int64), emb)
    top = top_results(fused_scores(tied, []))
    expect("tie order", [doc for doc, _ in top[:7]], [6, 10, 2049, 2050, 2051, 4095, 0])

    # the merge of shard top-16s equals a ranking of all candidates
    fused = fused_scores(query, random_postings_query(rng))
    expect("merge", top_results(fused), [(int(d), int(fused[d])) for d in ranked(np.arange(DOCS), fused)[:TOPK]])

    for line in failures:
        print("SELFTEST FAIL " + line)
    print("SELFTEST " + ("FAIL" if failures else "PASS"))
    return not failures


# ------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reference model and test case generator of rfe")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--break-expectation", action="store_true",
                        help="with --selftest, alter one expectation to show that a mismatch fails")
    commands = parser.add_subparsers(dest="command")
    make = commands.add_parser("generate", help="write a test case")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--queries", type=int, default=1)
    make.add_argument("--lists", type=int, default=6, help="lists per posting stream and query")
    make.add_argument("--name", default="smoke")
    make.add_argument("--out", default="tests/cases")
    check = commands.add_parser("check", help="recompute a test case and compare")
    check.add_argument("--name", default="smoke")
    check.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.break_expectation) else 1
    if args.command == "generate":
        command = (f"model/rfe_model.py generate --seed {args.seed} --queries {args.queries} "
                   f"--lists {args.lists} --name {args.name}")
        emb_streams, post_streams, results = generate(args.seed, args.queries, args.lists)
        write_case(args.out, args.name, command, emb_streams, post_streams, results)
        print(f"wrote {args.name}: {len(results) // TOPK} queries, "
              f"{sum(len(b) for b in post_streams)} posting beats")
        return 0
    if args.command == "check":
        good = check_case(args.out, args.name)
        print(f"CASE {args.name} " + ("PASS" if good else "FAIL"))
        return 0 if good else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
