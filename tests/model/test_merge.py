# ---------------------------------------------------------------------------
# test_merge.py  Trace merge queue depths against source bursts
# ---------------------------------------------------------------------------

from iptfs_model import merge

DEPTHS = (4,) * 4 + (16,) * 8 + (4,)


def every_source_once():
    return {source: [0] for source in range(merge.SOURCES)}


def test_release_queue_loses_the_window_record_of_a_refusal():
    arrivals = every_source_once()
    arrivals[8] = [0, 1, 3]
    lost, peak, busy = merge.run(arrivals, merge.RELEASE_DEPTHS)
    assert lost[8] == 1 and sum(lost) == 1
    lost, peak, busy = merge.run(arrivals, DEPTHS)
    assert sum(lost) == 0 and peak[8] == 3


def test_refusal_in_every_decap_lane_with_every_source_busy():
    arrivals = {source: [0, 8] for source in merge.CLASSIFIERS}
    arrivals.update({source: [0, 2] for source in merge.ENCAP_LANES})
    arrivals.update({source: merge.decap_refusal()
                     for source in merge.DECAP_LANES})
    arrivals[merge.SA_CONTEXT] = merge.sa_context_stops()
    lost, peak, busy = merge.run(arrivals, merge.RELEASE_DEPTHS)
    assert lost[8:12] == [6, 6, 6, 6] and lost[12] == 3
    lost, peak, busy = merge.run(arrivals, DEPTHS)
    assert sum(lost) == 0
    assert peak[8:12] == [8, 8, 8, 8] and peak[12] == 4

    arrivals.update({source: merge.classifier_backlog()
                     for source in merge.CLASSIFIERS})
    lost, peak, busy = merge.run(arrivals, DEPTHS)
    assert sum(lost) == 0 and max(peak[0:4]) == 3


def link_loss(tunnels):
    arrivals = {source: merge.line_rate(source)
                for source in range(merge.SOURCES)}
    for tunnel in tunnels:
        arrivals[4 + tunnel] = merge.encap_link_down()
        arrivals[8 + tunnel] = merge.decap_flush()
    arrivals[merge.SA_CONTEXT] = merge.sa_context_stops()
    return merge.run(arrivals, DEPTHS)


def test_host_read_wait_bound():
    # Queue capacity over the spare share of the long-run record rate
    capacity = sum(DEPTHS)
    rate = 4 * (3 / 33.6) + 4 * ((4 + 25) / 225)
    assert capacity == 148
    assert round(rate, 3) == 0.873
    assert int(capacity / (1 - rate)) == 1162


def test_one_and_two_outer_links_lost_at_once():
    lost, peak, busy = link_loss([0])
    assert sum(lost) == 0 and (peak[4], peak[8]) == (14, 7)
    lost, peak, busy = link_loss([0, 1])
    assert sum(lost) == 0 and max(peak) == 16
    # Longest run of records, which a host counter read waits out
    assert busy == 162


def test_four_outer_links_lost_at_once_overflow():
    # The four lanes then raise about 380 records in 150 cycles, which
    # the merge, at one record a cycle, cannot pass in time
    lost, peak, busy = link_loss([0, 1, 2, 3])
    assert lost[4:12] == [7, 7, 7, 7, 5, 6, 6, 6]


def test_serialize_keeps_one_event_a_cycle():
    assert merge.serialize([0, 0, 5], [1]) == [0, 1, 2, 5]
