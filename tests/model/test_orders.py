# Results under random legal acceptance orders

import glob
import os
import random

import pytest

import kva_vectors
from kva_ref import APPEND_ORDER, HOST_ORDER, SHORT_WINDOW, Engine
from conftest import ROOT

FILES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "vectors_*.txt")))
ORDERS = 12


def accept_in_random_order(operations, rng):
    """Feed both ports in file order, choosing at random which port moves next."""
    appends = [(index, item) for index, (kind, item) in enumerate(operations) if kind == "A"]
    queries = [(index, item) for index, (kind, item) in enumerate(operations) if kind == "Q"]
    query_share = rng.uniform(0.05, 0.95)
    engine = Engine()
    next_append = 0
    next_query = 0
    while next_append < len(appends) or next_query < len(queries):
        ports = []
        if next_query < len(queries) and engine.query_ready(queries[next_query][1]):
            ports.append("Q")
        if next_append < len(appends):
            index, token = appends[next_append]
            new_pair = next_append == 0 or appends[next_append - 1][1].pair != token.pair

            # Hold a new pair's first append until the queries above it are accepted
            queries_done = next_query == len(queries) or queries[next_query][0] > index
            if (queries_done or not new_pair) and engine.append_ready(token):
                ports.append("A")
        assert ports, "both ports wait"

        if len(ports) == 2:
            port = "Q" if rng.random() < query_share else "A"
        else:
            port = ports[0]
        if port == "Q":
            engine.query(queries[next_query][1])
            next_query += 1
        else:
            engine.append(appends[next_append][1])
            next_append += 1
    return engine.finish(), engine.status


@pytest.mark.parametrize("path", FILES, ids=os.path.basename)
def test_results_do_not_depend_on_order(path):
    operations, expected = kva_vectors.read(path)
    rng = random.Random(os.path.basename(path))
    for _ in range(ORDERS):
        results, status = accept_in_random_order(operations, rng)
        assert [(result.empty, result.codes) for result in results] == expected
        assert not status & (APPEND_ORDER | HOST_ORDER | SHORT_WINDOW)
    print(f"{os.path.basename(path)}: {ORDERS} random acceptance orders give the file's results")
