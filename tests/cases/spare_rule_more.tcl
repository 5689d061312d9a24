dict set change_group OA22x2 11
