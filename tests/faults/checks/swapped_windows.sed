# planted fault: the bench's busy and parked windows trade places, so the parked window holds full traffic
s/^FIGURE busy_/FIGURE swap_/
s/^FIGURE parked_/FIGURE busy_/
s/^FIGURE swap_/FIGURE parked_/
