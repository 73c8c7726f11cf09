# Median cuts of placed pins into groups, for the fanout trees and the clock leaves


def clusters(items, limit, max_span=None):
    """Splits (x, y, payload) items at the median of the longer side until each part has at most
    limit items, within max_span where one is given."""
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(items) <= limit and (len(items) == 1 or max_span is None or max(width, height) <= max_span):
        return [items]
    ordered = sorted(items, key=lambda item: item[0 if width >= height else 1])
    half = len(ordered) // 2
    return clusters(ordered[:half], limit, max_span) + clusters(ordered[half:], limit, max_span)
