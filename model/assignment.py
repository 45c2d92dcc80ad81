"""Survivor to track assignment"""

INFINITE = 1 << 40


def shortest_paths(cost, rows, columns):
    """Return (owner, row prices, column prices) of a least-cost assignment.

    owner[k] is the position in rows of the row on columns[k], or -1. Every
    edge of the result has cost = row price + column price, and no edge has
    less, so the prices are an optimal dual.
    """
    count = len(rows)
    width = len(columns)
    if count > width:
        raise ValueError("more rows than columns")

    # shortest augmenting paths over a dense matrix, one row at a time
    row_price = [0] * count
    column_price = [0] * width
    owner = [-1] * width
    for start in range(count):
        distance = [INFINITE] * width
        previous = [-1] * width
        done = [False] * width
        row = start
        reach = 0
        while True:
            costs = cost[rows[row]]
            base = reach - row_price[row]
            best = INFINITE
            best_column = -1
            for index in range(width):
                if done[index]:
                    continue
                candidate = base + costs[columns[index]] - column_price[index]
                if candidate < distance[index]:
                    distance[index] = candidate
                    previous[index] = row
                if distance[index] < best:
                    best = distance[index]
                    best_column = index
            done[best_column] = True
            reach = best
            if owner[best_column] < 0:
                break
            row = owner[best_column]

        # move prices so that every settled edge stays tight
        for index in range(width):
            if done[index] and distance[index] < reach:
                shift = reach - distance[index]
                column_price[index] -= shift
                if owner[index] >= 0:
                    row_price[owner[index]] += shift
        row_price[start] += reach

        # flip the path back to the new row
        column = best_column
        while True:
            row = previous[column]
            swap = -1
            for index in range(width):
                if owner[index] == row:
                    swap = index
                    break
            owner[column] = row
            if row == start:
                break
            column = swap
    return owner, row_price, column_price


def minimum_total(cost, rows, columns):
    """Return (total, chosen columns) of a least-cost assignment of rows to columns.

    Every row gets a different column, so len(rows) must not exceed len(columns).
    """
    count = len(rows)
    width = len(columns)
    if count == 0:
        return 0, []
    owner, _, _ = shortest_paths(cost, rows, columns)

    chosen = [0] * count
    for index in range(width):
        if owner[index] >= 0:
            chosen[owner[index]] = columns[index]
    total = sum(cost[rows[row]][chosen[row]] for row in range(count))
    return total, chosen


def lexicographic_assignment(cost, count, width):
    """Least-total assignment whose track list is lexicographically least.

    Survivor s (0 to count - 1) gets the least track t such that the tracks
    already fixed for survivors 0 to s - 1, plus s -> t, can still be
    completed to an assignment of the least total.
    """
    if count == 0:
        return []
    all_rows = list(range(count))
    all_columns = list(range(width))
    best, current = minimum_total(cost, all_rows, all_columns)

    fixed = []
    fixed_total = 0
    free = set(all_columns)
    for survivor in range(count):
        rest_rows = all_rows[survivor + 1:]
        need = best - fixed_total
        known = current[survivor]

        # bound the rest from below by the row minima, which spares most solves
        row_least = []
        for row in rest_rows:
            values = sorted((cost[row][column], column) for column in free)
            row_least.append(values[:2])

        chosen = known
        for track in sorted(free):
            if track >= known:
                break
            edge = cost[survivor][track]
            bound = edge
            for pair in row_least:
                if pair[0][1] != track:
                    bound += pair[0][0]
                else:
                    bound += pair[1][0]
            if bound > need:
                continue
            rest_columns = sorted(free - {track})
            rest_total, rest_chosen = minimum_total(cost, rest_rows, rest_columns)
            if edge + rest_total == need:
                chosen = track
                current = current[:survivor] + [track] + rest_chosen
                break

        fixed.append(chosen)
        fixed_total += cost[survivor][chosen]
        free.discard(chosen)

    if fixed_total != best:
        raise AssertionError("lexicographic assignment lost the least total")
    return fixed


def assignment_cycles(cost, count, width=32):
    """Return (cycles, search steps) of the hardware's search and tie pass.

    This follows the search as the specification describes it, step by step,
    only to count its cycles. The result comes from lexicographic_assignment.
    """
    if count == 0:
        return 1, 0
    slack_infinite = (1 << 14) - 1
    row_potential = [0] * width
    column_potential = [0] * width
    owner = [None] * width
    cycles = 1
    steps = 0

    # search, one survivor row at a time
    for start in range(count):
        least = [slack_infinite] * width
        way = [None] * width
        used = set()
        visited = {start}
        row = start
        expanded = None
        while True:
            steps += 1
            for column in range(width):
                if column in used:
                    continue
                reduced = cost[row][column] + column_potential[column] - row_potential[row]
                if reduced < least[column]:
                    least[column] = reduced
                    way[column] = expanded
            delta = min(least)
            column = least.index(delta)
            for index in visited:
                row_potential[index] += delta
            for index in range(width):
                if index in used:
                    column_potential[index] += delta
                else:
                    least[index] -= delta
            if owner[column] is None:
                break
            used.add(column)
            least[column] = slack_infinite
            row = owner[column]
            visited.add(row)
            expanded = column

        # move the owners back along the path
        path = 1
        while way[column] is not None:
            owner[column] = owner[way[column]]
            column = way[column]
            path += 1
        owner[column] = start
        cycles += 2 + path
    cycles += 6 * steps + count + 3

    # tie pass over the tight rows, an idle row on each free column
    tight = []
    for column in range(width):
        if owner[column] is None:
            tight.append({index for index in range(width) if column_potential[index] == 0})
        else:
            row = owner[column]
            tight.append({index for index in range(width)
                          if cost[row][index] + column_potential[index] == row_potential[row]})
    fixed = set()
    for survivor in range(count):
        root = owner.index(survivor)
        own = tight[root]
        good = {root}
        level = [0] * width
        rounds = 0
        while True:
            rounds += 1
            grow = {column for column in range(width)
                    if column not in fixed and column not in good and tight[column] & good}
            stop = min(own) in good or not grow
            good |= grow
            for column in grow:
                level[column] = rounds
            if stop:
                break

        target = min(own & good)
        carried = (owner[target], tight[target], level[target])
        fixed.add(target)
        owner[target] = survivor
        tight[target] = own
        moves = 0
        column = target
        while column != root:
            moves += 1
            carried_owner, carried_tight, carried_level = carried
            column = min(index for index in carried_tight if index in good and level[index] < carried_level)
            carried = (owner[column], tight[column], level[column])
            owner[column] = carried_owner
            tight[column] = carried_tight
        cycles += 4 + rounds + moves
    return cycles, steps
