TONES = 3276
ENGINES = 8
TONES_PER_ENGINE = 408
ANCHORS_PER_ENGINE = 34
EDGE_TONES = 6

# Weight of anchor k + 1 for the twelve tones between anchors k and k + 1
WEIGHTS = [((2 * j + 1) * 65536 + 12) // 24 for j in range(12)]


def route(tone):
    """Return (engine, local_index, weight), or None for a dropped tone."""
    if tone < 0 or tone >= TONES:
        return None
    if tone < EDGE_TONES:
        return 0, 0, 0
    if tone >= TONES - EDGE_TONES:
        return ENGINES - 1, ANCHORS_PER_ENGINE, 0
    engine = (tone - EDGE_TONES) // TONES_PER_ENGINE
    anchor = (tone - EDGE_TONES) // 12
    weight = WEIGHTS[(tone - EDGE_TONES) % 12]
    return engine, anchor - ANCHORS_PER_ENGINE * engine, weight


def owner(tone):
    """Engine that owns a tone, also for tones the router drops."""
    found = route(tone)
    return None if found is None else found[0]


def interleaved_order():
    """Tones of one symbol in the rx order that feeds all engines in turn."""
    order = []
    for n in range(ENGINES * TONES_PER_ENGINE):
        order.append(EDGE_TONES + TONES_PER_ENGINE * (n % ENGINES) + n // ENGINES)
    order.extend(range(EDGE_TONES))
    order.extend(range(TONES - EDGE_TONES, TONES))
    return order


assert WEIGHTS == [2731, 8192, 13653, 19115, 24576, 30037,
                   35499, 40960, 46421, 51883, 57344, 62805]
