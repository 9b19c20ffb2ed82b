s/assign room           = (reserved <= ROOM) || (beat_taken && reserved == ROOM + 1'b1);/assign room           = (reserved <= ROOM);/
